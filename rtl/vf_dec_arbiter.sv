// ============================================================================
// vf_dec_arbiter.sv    Decision queues and two-channel round robin
// ============================================================================

module vf_dec_arbiter #(
  parameter logic [3:0] BYPASS = 4'b1111
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [3:0]            in_valid,
  input  logic [3:0][47:0]      in_data,
  output logic [3:0]            credit,
  input  logic [1:0]            space,
  output logic [1:0]            push,
  output logic [1:0][47:0]      push_data
);

  // One entry more than the five-cycle credit loop of a north slice
  localparam int Depth = 6;

  logic [3:0][Depth-1:0][47:0] entry;
  logic [3:0][2:0]             count;
  logic [3:0][2:0]             read_index;
  logic [3:0][2:0]             write_index;

  logic [3:0]                  offer;
  logic [3:0][47:0]            offer_data;
  logic [3:0]                  grant;

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // An empty queue is bypassed only where BYPASS is set. A slice without a
  // station in between drives in_valid straight from its pin, and the round
  // robin behind it would take most of the cycle on the top's side.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (BYPASS[s]) begin
        offer[s]      = (count[s] != 3'd0) | in_valid[s];
        offer_data[s] = (count[s] != 3'd0) ? entry[s][read_index[s]] : in_data[s];
      end else begin
        offer[s]      = count[s] != 3'd0;
        offer_data[s] = entry[s][read_index[s]];
      end
    end
  end

  // ==========================================================================
  // Round robin, two grants per cycle
  // ==========================================================================

  logic [1:0] priority_slice;
  logic [1:0] first;
  logic [1:0] second;
  logic       first_found;
  logic       second_found;
  logic [1:0] select_0;
  logic [1:0] select_1;

  always_comb begin
    first        = '0;
    second       = '0;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (offer[priority_slice + 2'(i)]) begin
        if (!first_found) begin
          first       = priority_slice + 2'(i);
          first_found = 1'b1;
        end else if (!second_found) begin
          second       = priority_slice + 2'(i);
          second_found = 1'b1;
        end
      end
    end
  end

  // With one channel free, the first grant goes to that channel
  assign push[0]  = space[0] & first_found;
  assign select_0 = first;
  assign push[1]  = space[1] & (space[0] ? second_found : first_found);
  assign select_1 = space[0] ? second : first;

  assign push_data[0] = offer_data[select_0];
  assign push_data[1] = offer_data[select_1];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = (push[0] & (select_0 == 2'(s))) | (push[1] & (select_1 == 2'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_slice <= '0;
    end else if (push[1]) begin
      priority_slice <= select_1 + 2'd1;
    end else if (push[0]) begin
      priority_slice <= select_0 + 2'd1;
    end
  end

  // ==========================================================================
  // Queue updates and credits
  // ==========================================================================

  logic [3:0] pop;
  logic [3:0] store;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s]   = grant[s] & (count[s] != 3'd0);
      store[s] = in_valid[s] & ~(grant[s] & (count[s] == 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      read_index  <= '0;
      write_index <= '0;
      credit      <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        count[s] <= count[s] + {2'd0, store[s]} - {2'd0, pop[s]};
        if (pop[s]) begin
          read_index[s] <= (read_index[s] == 3'(Depth - 1)) ? 3'd0 : read_index[s] + 3'd1;
        end
        if (store[s]) begin
          write_index[s] <= (write_index[s] == 3'(Depth - 1)) ? 3'd0 : write_index[s] + 3'd1;
        end
      end
      credit <= grant;
    end
  end

  // An arriving decision is written to the free entry at the write pointer
  // even when it bypasses the queue, which keeps the grant out of the gate
  // enable. The credit limit keeps that entry free.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar k = 0; k < Depth; k++) begin : g_entry
      logic        entry_clk;
      logic [47:0] word;

      vf_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid[s] & (write_index[s] == 3'(k))),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= in_data[s];
      end

      assign entry[s][k] = word;
    end
  end

endmodule
