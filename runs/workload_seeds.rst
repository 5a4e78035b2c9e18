..
   ===========================================================================
   workload_seeds.rst    Even-mix throughput over seeds and run lengths
   ===========================================================================

##########################################
Even-mix throughput over seeds and lengths
##########################################

The workload run of the top-level testbench prints 2.6190 operations per
cycle on the frozen RTL at its default seed, and 2.5978 with ``+seed=2``,
where the run fails against the 2.6 of the Tacora-VF specification, section
2. This record gives the run at seeds 1 to 10, at the bench's own length and
at 5 and 10 times that length, and separates the realised mix from the loss
in the design. Every run was made at commit 8e053f3, whose RTL and testbench
are the frozen ones.

1 Measurement in the workload run
=================================

All four channels are held valid with no gaps, and both ``dec*_ready`` are
held at 1. Each request picks its slice at random and then one of
LOOKUP_FILL, LOOKUP_VICTIM, ALLOC_SKIPPED and ALLOC_FILLED with equal
probability, at a random tag and set. The mix is drawn per request, so the
update fraction of a window is close to one half but not exactly one half.

The run first reads the two top counters 16 times over the ring, then lets
3,000 cycles pass before the window opens. The window holds 10,000 cycles, a
read of the LOOKUPS counter over the ring, and 10,000 more cycles. The figure
is the number of requests accepted at the north pins in the window divided
by its length in cycles. Because the register read lies inside the window,
its length is 20,132 or 20,133 cycles rather than the 20,000 that the
Tacora-VF specification, section 12.2, states.

``+seed=N`` seeds ``$urandom`` and also sets the start phase of
``ring_clk``. Without the plusarg the seed is 1 but the phase is that of
seed 0. The ring driver draws a random byte at every idle ring edge, so the
default run and ``+seed=1`` draw different traffic and give different
figures.

2 Method
========

The bench was built with Verilator 5.046 with the options of the sign-off
bench check, from the files that ``designs/vf_slice.json`` lists for the
design and the bench, ``sim/fakeram_256x64.sv`` for the macro and a
behavioural latch model of ``ICGx1_ASAP7_75t_R``. A second build used a copy
of the testbench under ``build/workload/`` with counters added. The copy is
not part of the repository.

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module vf_tb -j 2 -Mdir build/workload/obj_bench \
       <design files> <bench files> sim/fakeram_256x64.sv build/workload/icg.sv
   build/workload/obj_bench/Vvf_tb +test=workload +seed=N +period_ns=1.111
   build/workload/obj_probe/Vvf_tb +test=workload +seed=N +window_scale=S +period_ns=1.111

The copy counts the lookups and updates accepted in the window for each
slice. At every falling ``clk`` edge in the window it classifies each
slice's issue stage as issuing, writing an update, input queue empty,
held by a set hazard, or in-flight table full. For an empty queue it also
records whether a request for that slice waits in a channel's port register
or virtual output queue, and whether the router holds no credit for the
slice. ``+window_scale=S`` multiplies both 10,000-cycle parts of the window,
and the watchdog is raised. The copy adds no ``$urandom`` call, and at
``S`` = 1 it printed the same figure as the committed bench at all 11 seeds.

A lookup takes one SRAM cycle and an update two, so a realised update
fraction u gives an ideal rate of 4 / (1 + u) over four slices. The loss is
one minus the figure over that ideal.

3 Results at the bench's length
===============================

The following table gives each seed at the bench's length. The figure and
verdict are those of the committed bench, and the other columns come from
the copy. Queue empty and set hazard are shares of all slice cycles in the
window.

.. table:: Workload run at the bench's length

   =======  =========  ======  ========  ======  =====  ===========  ==========  =======
   Seed     Op/cycle   Ops     Update    Ideal   Loss   Queue empty  Set hazard  Verdict
                               fraction
   =======  =========  ======  ========  ======  =====  ===========  ==========  =======
   default  2.6190     52,729  0.4996    2.6673  1.81%  1.69%        0.25%       pass
   1        2.6023     52,393  0.4998    2.6670  2.42%  2.27%        0.23%       pass
   2        2.5978     52,302  0.5001    2.6665  2.58%  2.26%        0.21%       fail
   3        2.6262     52,871  0.4987    2.6689  1.60%  1.19%        0.19%       pass
   4        2.6264     52,874  0.5024    2.6624  1.35%  1.18%        0.25%       pass
   5        2.6380     53,108  0.4965    2.6729  1.31%  1.14%        0.21%       pass
   6        2.6089     52,523  0.5040    2.6596  1.91%  1.66%        0.22%       pass
   7        2.6182     52,709  0.5037    2.6601  1.58%  1.56%        0.22%       pass
   8        2.6451     53,254  0.4956    2.6744  1.10%  0.93%        0.23%       pass
   9        2.6096     52,539  0.4999    2.6669  2.15%  1.89%        0.20%       pass
   10       2.6184     52,716  0.5005    2.6658  1.78%  1.48%        0.24%       pass
   =======  =========  ======  ========  ======  =====  ===========  ==========  =======

The failing run reports the following.

.. code-block:: text

   ERROR cycle 25930 (28809000): even mix sustains 2.5978 operations per cycle, below 2.6
   FIGURE ops_per_cycle 2.5978
   BENCH FAIL 1 errors (cycle 28680, 31864000)

No slice cycle in any run found the in-flight table full, and no empty-queue
cycle lacked a router credit. In the runs of this table, 60% to 72% of the
empty-queue cycles had a request for the slice waiting in a channel.

4 Longer runs
=============

The following table gives the same seeds with the window 5 and 10 times as
long (100,133 and 200,133 cycles). Every run passed.

.. table:: Workload run, longer windows

   =======  ========  =======  ========  ==========  =======
   Seed     5x        5x       10x       10x update  10x
            op/cycle  loss     op/cycle  fraction    loss
   =======  ========  =======  ========  ==========  =======
   default  2.6291    1.38%    2.6232    0.5001      1.62%
   1        2.6197    1.77%    2.6161    0.4995      1.93%
   2        2.6235    1.59%    2.6170    0.5003      1.84%
   3        2.6146    1.98%    2.6195    0.5005      1.74%
   4        2.6139    1.88%    2.6151    0.5010      1.87%
   5        2.6243    1.67%    2.6179    0.4994      1.87%
   6        2.6217    1.62%    2.6249    0.4991      1.62%
   7        2.6309    1.39%    2.6190    0.5002      1.77%
   8        2.6361    1.27%    2.6281    0.4993      1.49%
   9        2.6157    1.95%    2.6271    0.4992      1.54%
   10       2.6180    1.75%    2.6212    0.5005      1.67%
   =======  ========  =======  ========  ==========  =======

The following table summarizes seeds 1 to 10 at each length.

.. table:: Spread over seeds 1 to 10

   ========  ========  ======  ======  ======  ========  =====  =====  =====
   Window    Mean      SD      Min     Max     SD of     Mean   Max    Runs
   (cycles)  op/cycle                          update    loss   loss   below
                                               fraction                2.6
   ========  ========  ======  ======  ======  ========  =====  =====  =====
   20,133    2.6191    0.0152  2.5978  2.6451  0.0028    1.78%  2.58%  1
   100,133   2.6218    0.0072  2.6139  2.6361  0.0011    1.69%  1.98%  0
   200,133   2.6206    0.0046  2.6151  2.6281  0.0007    1.73%  1.93%  0
   ========  ========  ======  ======  ======  ========  =====  =====  =====

In the 200,133-cycle runs the loss divides into 1.51% of slice cycles with
an empty input queue and 0.22% held by set hazards, against 1.73% in all.

5 Conclusion
============

The shortfall at seed 2 does not come from the mix. Its window held an
update fraction of 0.5001, whose ideal rate of 2.6665 is the peak to within
0.0002. The design lost 2.58% against that ideal in the window, 2.26% of it
in cycles where a slice's input queue was empty and 0.21% in set hazards.
This is the drift of each slice's share of the random traffic that the
Tacora-VF design review, row D1, describes. With a credit always available
and the in-flight table never full, neither the credit loop nor the table
took a share.

The loss is within the 2.5% that the Tacora-VF specification, section 2,
allows once the window is long. Over 200,133 cycles it is 1.73% on average
and at most 1.93%, and the figure is 2.6206 on average and at least 2.6151.
The empty-queue loss changes slowly, so a 20,133-cycle window has a
standard deviation of 0.015 operations per cycle, against a margin of 0.021
between the long-run mean and 2.6. The spread falls roughly with the square
root of the length. At the bench's length about one seed in ten is expected
below 2.6, and seed 2 is such a seed. The realised mix moves the ideal by a
standard deviation of only 0.005 at that length.

6 Limits of this record
=======================

The runs used a Verilator build of the project's own, not the sign-off
command. It reproduces 2.6190 at the default seed and 2.5978 at seed 2
exactly. Ten seeds give only a rough standard deviation, and the one-in-ten
figure assumes a normal spread. The check for a waiting request looks at
the channels' port registers and virtual output queues only. A request
inside the router or the slice's port register is not seen, so the split of
empty-queue cycles does not separate transit time from a true lack of
traffic. The Tacora-VF specification, section 2, gives 2.6287 for this run,
a figure that the frozen RTL does not reproduce at any seed run here.
