..
   ===========================================================================
   vf_clock_balance.rst    Clock skew of both levels, cause and balance trials
   ===========================================================================

##############################
Clock balance trials
##############################

The clean-checkout build of e16f93f (slice run 7, top run 6) signed off with
88.6 ps of ``clk`` skew in the slice and 88.9 ps at the top, at the slow
corner on extracted parasitics. The targets of the Tacora-VF specification,
section 6.1, allow 55.5 ps in each level. This record gives the cause, the
trials made to remove it and the change that went into the flow. Every
trial started from a database of that build and ran at four threads in a
scratch folder of its own; its figures are the skew of the level's
flip-flops at the point named.

1 Cause
=======

The following table gives the arrival of ``clk`` at the slice's flip-flops,
grouped by the clock gate that drives them, in the final database of slice
run 7.

.. table:: Slice run 7, arrival at the flip-flops by tree (SS, extracted)

   ======================================  ==========  ===========  =============
   Tree                                    Flip-flops  Mean (ps)    Range (ps)
   ======================================  ==========  ===========  =============
   free (no clock gate)                    1,950       225.0        163 to 248
   pseudo-LRU groups, 32 gates             768         227 to 254   226 to 255
   input queue entries, 64 gates           3,456       240 to 295   236 to 303
   ======================================  ==========  ===========  =============

Every clock gate hangs on a leaf of the main tree (138 to 162 ps), and its
own tree adds the gate, one buffer and a leaf. An input queue entry's 54
flip-flops lie spread over the slice, so its leaves are long: entry 17 had
19 ps of wire ahead of its leaves and 48 ps in them. The skew grew from
47.5 ps after the tree to 99.1 ps at global route (88.6 ps extracted),
since the tree builder estimates the clock wires on M5 and the routed leaves
are longer and slower.

At the top, the router's gated registers saw ``clk`` at 413 to 437 ps, the
input queues' at up to 498 ps and the free registers at 431 to 468 ps, around
a mean of 467 ps. The top's skew was already 79.7 ps after the tree.

2 Trials
========

The following table gives each trial and its result.

.. list-table:: Balance trials
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Result
     - Verdict
   * - slice, after the tree: late gates moved one buffer nearer the root,
       early gates delayed, 10 ps tolerance
     - skew 99.0 ps after the tree (47.5 before)
     - dropped: 188 moves loaded the trunk and made every register later
   * - slice, after the tree: early gates delayed only, 20 ps tolerance
     - 46.2 ps after the tree, 99 ps expected at global route as before
     - no gain where the skew arises
   * - slice, on the global routes, gate by gate, routed incrementally
     - worst gate 60.7 ps off after round 2, then EST-0104 in the repair
     - dropped
   * - slice, on the global routes, gate by gate, full global route a round,
       target under the 95th percentile, 20 ps tolerance
     - 85.6 ps to 65.4 ps
     - kept the method, not the unit
   * - as before, target under the latest gate, 15 ps tolerance
     - 85.6 ps to 68.9 ps: rerouting made the late gates later still
     - dropped
   * - slice, leaves cut at 40 um and 20 sinks, then balanced
     - 120.6 ps at global route before the balance, 108.2 ps after
     - dropped: more, shorter clock nets routed worse
   * - slice, clock nets on M5 and M6 only
     - global route slowed by congestion (non-default rules dropped), stopped
       after 8 minutes
     - dropped
   * - slice, on the global routes, leaf by leaf, 95th percentile,
       15 ps tolerance
     - 85.6 ps to 59.4 ps
     - taken into the flow
   * - top, after the tree, gate by gate, 20 ps tolerance
     - 79.7 ps to 52.7 ps after the tree, 65.3 ps at global route
     - taken, then made leaf by leaf
   * - top, on the global routes, leaf by leaf, 15 ps tolerance
     - 65.3 ps to 44.1 ps
     - taken into the flow

3 Change
========

``flow/clock_balance.tcl`` treats every leaf net of flip-flops, and at the
top every slice clock pin with the model's insertion delay, as a unit. A
unit that is earlier than the target by more than 15 ps gets a clock buffer
ahead of its flip-flops, placed beside the net's driver, so that its wire
stays and only the buffer's delay is added. The target lies 15 ps under the
mean arrival of the unit that 95% of the flip-flops reach, or at the mean of
all where that is later. It runs at the end of the clock-tree stage on
placement parasitics, and again in a stage of its own (``balance``) on the
global routes, with a new global route after each round. That stage has its
own session because the repair after it, in the same session, stopped on
EST-0104 (inconsistent parasitics state).

Units that are late stay late, since a buffer can only delay. They set the
skew that remains: in the slice the 37 leaves of the widest input queue
entries, up to 35.9 ps over the target at global route.

4 First results in the flow
===========================

The following table gives the skew of the first builds with the change, at
global route, against the clean-checkout build of e16f93f at the same stage.

.. table:: Skew at global route (SS)

   ==========================  ============  ============  ========================
   Level                       e16f93f       c9685b1       Buffers added
   ==========================  ============  ============  ========================
   slice (build A)             99.1 ps       58.6 ps       35 after the tree,
                                                           181 on the routes
   top (trial on e16f93f's     81.9 ps       43.4 ps       275 after the tree,
   slice views)                                            20 on the routes
   ==========================  ============  ============  ========================

The figures of the routed and extracted levels are in the sign-off record
(``runs/signoff.rst``).
