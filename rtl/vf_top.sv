// ============================================================================
// vf_top.sv    Tacora-VF top level
// ============================================================================

module vf_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req0_valid,
  input  logic [55:0] req0_data,
  output logic        req0_ready,
  input  logic        req1_valid,
  input  logic [55:0] req1_data,
  output logic        req1_ready,
  input  logic        req2_valid,
  input  logic [55:0] req2_data,
  output logic        req2_ready,
  input  logic        req3_valid,
  input  logic [55:0] req3_data,
  output logic        req3_ready,

  output logic        dec0_valid,
  output logic [47:0] dec0_data,
  input  logic        dec0_ready,
  output logic        dec1_valid,
  output logic [47:0] dec1_data,
  input  logic        dec1_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_rst_n;
  logic ring_clk_rst_n;

  vf_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  vf_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_clk_rst_n)
  );

  // The ready and valid gates at the pins take the reset from synchronizers
  // of their own, placed at the north and south edges, because the main reset
  // tree is too slow for the 400 ps and 555 ps port budgets
  logic north_rst_n;
  logic south_rst_n;

  vf_reset_sync u_north_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (north_rst_n)
  );

  vf_reset_sync u_south_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (south_rst_n)
  );

  // ==========================================================================
  // Request ingress
  // ==========================================================================

  // Channel and slice arrays are indexed [channel][slice]
  logic [3:0][3:0]       arrival;
  logic [3:0][3:0][53:0] candidate;
  logic [3:0][3:0]       grant;
  logic [3:0]            accepted;
  logic [3:0]            blocked;
  logic                  slices_ready;

  vf_req_ingress u_ingress0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .gate_rst_n (north_rst_n),
    .test_mode (test_mode),
    .enable    (slices_ready),
    .req_valid (req0_valid),
    .req_data  (req0_data),
    .req_ready (req0_ready),
    .arrival   (arrival[0]),
    .accepted  (accepted[0]),
    .candidate (candidate[0]),
    .grant     (grant[0]),
    .blocked   (blocked[0])
  );

  vf_req_ingress u_ingress1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .gate_rst_n (north_rst_n),
    .test_mode (test_mode),
    .enable    (slices_ready),
    .req_valid (req1_valid),
    .req_data  (req1_data),
    .req_ready (req1_ready),
    .arrival   (arrival[1]),
    .accepted  (accepted[1]),
    .candidate (candidate[1]),
    .grant     (grant[1]),
    .blocked   (blocked[1])
  );

  vf_req_ingress u_ingress2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .gate_rst_n (north_rst_n),
    .test_mode (test_mode),
    .enable    (slices_ready),
    .req_valid (req2_valid),
    .req_data  (req2_data),
    .req_ready (req2_ready),
    .arrival   (arrival[2]),
    .accepted  (accepted[2]),
    .candidate (candidate[2]),
    .grant     (grant[2]),
    .blocked   (blocked[2])
  );

  vf_req_ingress u_ingress3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .gate_rst_n (north_rst_n),
    .test_mode (test_mode),
    .enable    (slices_ready),
    .req_valid (req3_valid),
    .req_data  (req3_data),
    .req_ready (req3_ready),
    .arrival   (arrival[3]),
    .accepted  (accepted[3]),
    .candidate (candidate[3]),
    .grant     (grant[3]),
    .blocked   (blocked[3])
  );

  // ==========================================================================
  // Router and request stations
  // ==========================================================================

  logic [3:0]       route_valid;
  logic [3:0][53:0] route_data;
  logic [3:0]       route_credit;
  logic [3:0]       slice_req_valid;
  logic [3:0][53:0] slice_req_data;
  logic [3:0]       slice_req_credit;

  vf_router u_router (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_mode    (test_mode),
    .arrival      (arrival),
    .candidate    (candidate),
    .grant        (grant),
    .credit       (route_credit),
    .slice_valid  (route_valid),
    .slice_data   (route_data),
    .slices_ready (slices_ready)
  );

  assign slice_req_valid[1:0] = route_valid[1:0];
  assign slice_req_data[1:0]  = route_data[1:0];
  assign route_credit[1:0]    = slice_req_credit[1:0];

  vf_station #(.WIDTH (54)) u_req_station2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (route_valid[2]),
    .in_data    (route_data[2]),
    .out_valid  (slice_req_valid[2]),
    .out_data   (slice_req_data[2]),
    .credit_in  (slice_req_credit[2]),
    .credit_out (route_credit[2])
  );

  vf_station #(.WIDTH (54)) u_req_station3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (route_valid[3]),
    .in_data    (route_data[3]),
    .out_valid  (slice_req_valid[3]),
    .out_data   (slice_req_data[3]),
    .credit_in  (slice_req_credit[3]),
    .credit_out (route_credit[3])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [3:0]       slice_dec_valid;
  logic [3:0][47:0] slice_dec_data;
  logic [3:0]       slice_dec_credit;
  logic [7:0]       node_out_data;
  logic             node_out_valid;
  logic [3:0][7:0]  ring_data;
  logic [3:0]       ring_valid;
  logic [3:0][4:0]  scan_chain;

  // The slice select bits come back as constants on each slice's request port
  vf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .node_id        (3'd1),
    .req_valid      (slice_req_valid[0]),
    .req_data       ({slice_req_data[0][53:4], 2'd0, slice_req_data[0][3:0]}),
    .req_credit     (slice_req_credit[0]),
    .dec_valid      (slice_dec_valid[0]),
    .dec_data       (slice_dec_data[0]),
    .dec_credit     (slice_dec_credit[0]),
    .ring_in_data   (node_out_data),
    .ring_in_valid  (node_out_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_chain[0])
  );

  vf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .node_id        (3'd2),
    .req_valid      (slice_req_valid[1]),
    .req_data       ({slice_req_data[1][53:4], 2'd1, slice_req_data[1][3:0]}),
    .req_credit     (slice_req_credit[1]),
    .dec_valid      (slice_dec_valid[1]),
    .dec_data       (slice_dec_data[1]),
    .dec_credit     (slice_dec_credit[1]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  vf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .node_id        (3'd3),
    .req_valid      (slice_req_valid[2]),
    .req_data       ({slice_req_data[2][53:4], 2'd2, slice_req_data[2][3:0]}),
    .req_credit     (slice_req_credit[2]),
    .dec_valid      (slice_dec_valid[2]),
    .dec_data       (slice_dec_data[2]),
    .dec_credit     (slice_dec_credit[2]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  vf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .node_id        (3'd4),
    .req_valid      (slice_req_valid[3]),
    .req_data       ({slice_req_data[3][53:4], 2'd3, slice_req_data[3][3:0]}),
    .req_credit     (slice_req_credit[3]),
    .dec_valid      (slice_dec_valid[3]),
    .dec_data       (slice_dec_data[3]),
    .dec_credit     (slice_dec_credit[3]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  // Scan insertion appends the top's own flip-flops to each chain
  assign scan_out = scan_chain[3];

  // ==========================================================================
  // Decision stations and arbiter
  // ==========================================================================

  logic [3:0]       arbiter_valid;
  logic [3:0][47:0] arbiter_data;
  logic [3:0]       arbiter_credit;
  logic [1:0]       egress_space;
  logic [1:0]       egress_push;
  logic [1:0][47:0] egress_data;

  vf_station #(.WIDTH (48)) u_dec_station0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (slice_dec_valid[0]),
    .in_data    (slice_dec_data[0]),
    .out_valid  (arbiter_valid[0]),
    .out_data   (arbiter_data[0]),
    .credit_in  (arbiter_credit[0]),
    .credit_out (slice_dec_credit[0])
  );

  vf_station #(.WIDTH (48)) u_dec_station1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .in_valid   (slice_dec_valid[1]),
    .in_data    (slice_dec_data[1]),
    .out_valid  (arbiter_valid[1]),
    .out_data   (arbiter_data[1]),
    .credit_in  (arbiter_credit[1]),
    .credit_out (slice_dec_credit[1])
  );

  assign arbiter_valid[3:2]    = slice_dec_valid[3:2];
  assign arbiter_data[3:2]     = slice_dec_data[3:2];
  assign slice_dec_credit[3:2] = arbiter_credit[3:2];

  // The south slices' decisions wait one cycle in the arbiter's queue, which
  // keeps their pins clear of the round robin
  vf_dec_arbiter #(.BYPASS (4'b0011)) u_arbiter (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .in_valid  (arbiter_valid),
    .in_data   (arbiter_data),
    .credit    (arbiter_credit),
    .space     (egress_space),
    .push      (egress_push),
    .push_data (egress_data)
  );

  // ==========================================================================
  // Decision channels
  // ==========================================================================

  logic [1:0] taken;
  logic [1:0] stalled;

  vf_dec_egress u_egress0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .gate_rst_n (south_rst_n),
    .push      (egress_push[0]),
    .push_data (egress_data[0]),
    .space     (egress_space[0]),
    .dec_valid (dec0_valid),
    .dec_data  (dec0_data),
    .dec_ready (dec0_ready),
    .taken     (taken[0]),
    .stalled   (stalled[0])
  );

  vf_dec_egress u_egress1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .gate_rst_n (south_rst_n),
    .push      (egress_push[1]),
    .push_data (egress_data[1]),
    .space     (egress_space[1]),
    .dec_valid (dec1_valid),
    .dec_data  (dec1_data),
    .dec_ready (dec1_ready),
    .taken     (taken[1]),
    .stalled   (stalled[1])
  );

  // ==========================================================================
  // Top node of the register ring
  // ==========================================================================

  // The activity inputs count transfers one cycle late, from registered flags
  logic [2:0] accepted_count;
  logic [1:0] decision_count;

  assign accepted_count = {2'd0, accepted[0]} + {2'd0, accepted[1]} + {2'd0, accepted[2]} + {2'd0, accepted[3]};
  assign decision_count = {1'd0, taken[0]} + {1'd0, taken[1]};

  vf_top_regs u_regs (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .node_out_data  (node_out_data),
    .node_out_valid (node_out_valid),
    .return_data    (ring_data[3]),
    .return_valid   (ring_valid[3]),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .accepted_incr  (accepted_count),
    .decisions_incr (decision_count),
    .blocked        (|blocked),
    .stalled        (|stalled)
  );

endmodule
