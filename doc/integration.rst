..
   ===========================================================================
   integration.rst    Notes for integrating the block into the SoC
   ===========================================================================

##############################
Tacora-VF integration notes
##############################

1 Block
=======

Tacora-VF is delivered as one hard block, ``vf_top``, which contains four
copies of the hardened slice ``vf_slice``. It sits between the LLC, which is
placed next to its north edge, and the memory-cache controller beyond its
south edge. The outline is 166.050 um by 364.008 um, as built in the first
placement run of the top and derived in the Tacora-VF specification, section
9.2. It follows the slice's cell area, so it may change until the RTL is
frozen. The block
uses every layer from M1 to M9 over its whole area, with signals up to M7 and
the supply mesh on M8 and M9, so no SoC wiring may cross it.

2 Pins
======

The ports, their transfers and their behaviour are given in the Tacora-VF
interface, sections 1 to 9. The following table gives the edge and layer of
each group.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 44 10 46

   * - Ports
     - Edge
     - Placement
   * - ``req0`` to ``req3`` (``valid``, ``data[55:0]``, ``ready``)
     - north
     - over the spine, next to the request ingress
   * - ``clk``, ``rst_n``
     - north
     - at the north end of the spine
   * - ``dec0``, ``dec1`` (``valid``, ``data[47:0]``, ``ready``)
     - south
     - over the spine, next to the decision egress
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west
     - within the channel between the west slices, on M4 and M6
   * - ``test_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - west
     - within the same channel, on M4 and M6
   * - supply (VDD, VSS)
     - top face
     - M9 straps of the mesh

The east edge has no pins. The request pins cross the north edge and the
decision pins the south edge within the 28 um of the spine, on M5 and M7,
in channel order from west to east, so the SoC brings both buses to the
block over the spine. Their exact places are those of the delivered LEF. The timing budgets that the SoC must meet at
these pins, with their drivers and loads, are given in the Tacora-VF
specification, section 8.1.

3 Clocks and resets
===================

The SoC provides two clocks. ``clk`` is the LLC's 900 MHz clock.
``ring_clk`` runs at 100 MHz and needs no phase or frequency relation to
``clk``. The block builds its own clock trees from its clock pins, and its
Liberty model gives the insertion delay that the SoC's clock tree must take
into account. Inside, the top drives each slice's clock pin early by the
slice's own insertion delay, so that the registers of both levels see
``clk`` at nearly the same time. The targets for skew and insertion delay
are given in the Tacora-VF specification, section 6.1, and the figures of
the current build in section 8 below.

Each timing view gives at its clock pins, as minimum and maximum clock tree
path, the earliest and the latest arrival at the level's flip-flops, the
slices' flip-flops included in the top's, without derates (memories and
clock gates are no sinks). The following table gives the ``clk`` latency,
rising edge, of the delivered views of build F (``make views``: the
changed slice and the top with it). Each lies within 8 ps of flat timing
of the same design at its corner, the top's at most 6.3 ps off and the
slice's 3.3 ps (``make check-targets-eco``; Sign-off runs, section 9).

.. table:: Clock latency of the delivered views, build F

   =========  ==========  ==========  ==========
   View       SS          TT          FF
   =========  ==========  ==========  ==========
   vf_slice   199.3 to    147.9 to    117.5 to
              268.4 ps    210.0 ps    177.1 ps
   vf_top     407.4 to    298.0 to    234.3 to
              484.8 ps    383.1 ps    327.7 ps
   =========  ==========  ==========  ==========

The SoC provides two active-low resets, ``rst_n`` for the ``clk`` domain and
``ring_rst_n`` for the ring. Each may be asserted at any time, asynchronously,
and is released through synchronizers inside the block, so the SoC need not
synchronize either. Each reset must stay low for the time given in the
Tacora-VF specification, section 6.2, with its clock running. The resets are
independent. What a reset of one domain alone does is given in the Tacora-VF
interface, section 8.

After ``rst_n`` the block initializes its directories before it accepts the
first request. Each slice then returns its 64 request credits to the router,
one per cycle, and ``req*_ready`` rises at the cycle that the Tacora-VF
interface, section 8.1, gives. The LLC needs no count of its own, because
``req*_ready`` stays 0 until then. A request presented in the first cycle in
which ``req*_ready`` is 1 is accepted.

4 Register ring
===============

The block is one segment of the SoC's register ring. The SoC's ring master
drives ``ring_in_data`` and ``ring_in_valid`` and receives every byte back on
``ring_out_*`` after a fixed number of ``ring_clk`` cycles, with the
acknowledge bit and read data filled in by the addressed node. The packet
format, the ring latency, the node numbers and the register map are given in
the Tacora-VF interface, section 9.

After ``ring_rst_n`` is released, a packet may start only once the third
rising edge of ``ring_clk`` after the release has passed and
``ring_in_valid`` has since been sampled 0 at least once. The ring input
passes nothing before that, so a packet that was cut by the reset, or that
starts too early, is ignored whole and must be sent again. The exact rule is
given in the Tacora-VF interface, section 8.2.

Settings written over the ring survive a ``clk`` reset alone, and a ring reset
returns them to their defaults (ENABLE 1). A COMMAND write is an event and is
not repeated after a reset. A COMMAND write that a reset of either domain
overtakes before it has taken effect is cancelled, and software must write it
again. Software that needs to know when a ``clk`` reset has finished can read
STATUS bit 0 of each slice.

After the late change, every LOOKUP_VICTIM returns DROP after a ``clk`` reset
until software releases each slice. The LLC sends one opcode 7 of the line
for each RELEASE_DIRTY once the writeback has left the controller's queue,
never before that RELEASE_DIRTY, and counts its opcode 7 transfers. Software
arms the slice with COMMAND bit 1, waits until the writeback queue is empty
and the LLC holds no owed opcode 7 (including one presented while
``req*_ready`` is 0), reads the four slices' RESERVED_OPS and only then the
LLC's transfer count, and writes COMMAND bit 2 when the two agree. A
RELEASE_DIRTY to the slice after the arm makes the release fail, which
STATUS bits 1 and 2 show, and software then starts again. The exact
procedure is given in the Tacora-VF interface, section 11.2.

5 Scan
======

The block has five scan chains, which the SoC connects to its test
controller. Chains 0 to 3 hold ``clk`` registers and chain 4 holds
``ring_clk`` registers, so chains 0 to 3 must be shifted on ``clk`` and chain
4 on ``ring_clk``. Each chain runs from its ``scan_in`` pin through slices
0 to 3 in turn and then through the top's own registers to its ``scan_out``
pin (Tacora-VF specification, section 7.2). The chain lengths are those of
the delivered netlist. In the placed netlists the ``clk`` chains have
7,290 stages (chains 0 and 2) and 7,285 (chains 1 and 3), and the
``ring_clk`` chain 671.

``test_mode`` and ``scan_en`` must be 0 in functional operation. For shift,
both are 1 and both clocks run at 100 MHz. With ``test_mode`` at 1 the reset
synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act directly on
the registers, and every clock gate is open.

6 Power
=======

The block has one supply net, VDD, and one ground, VSS, with no power
domains. The supply is 0.7 V nominal, and timing is closed at the SS corner at
0.63 V. The mesh on M8 and M9 is fed from the SoC's bumps on the M9 straps,
and the block's IR-drop analysis models each bump as feed points spread over
its pad. The following assumptions must hold in the SoC.

* Bumps lie over the block at the pitch and pad size assumed in the
  Tacora-VF specification, section 10, and the SoC confirms their positions.
  The drop is measured again when the package drawing gives them.
* The block's static budget of 3% per rail covers the drop from the bumps to
  the cells and macros (Tacora-VF specification, section 10). The drop in
  the package and above the bumps is outside it.
* Each SRAM macro draws 3 mW. The macro's model has a typical view only,
  so the block's power and IR-drop figures use this assumed value and are
  estimates.

The following table gives the sign-off command's figures of build F at TT,
with the sustained workload's activity of the changed design, and the drop of each level at the
assumed bumps (the slice with ideal supplies at its M6 pins). The top's
power counts its four slices as macros. The drops of the two levels add.
The top's worst drop lies beside slice 1's clock branch, whose buffers the
late change made SLVT (section 8); it was 1.80% and 2.01% before that.

.. table:: Power and static IR drop, build F (estimates)

   ==============  ==============  ==============  ==============
   Figure          Slice           Top             Both levels
   ==============  ==============  ==============  ==============
   power           32.1 mW         136.4 mW        top's figure
   drop, VDD       0.28%           1.94%           2.22%
   drop, VSS       0.34%           2.16%           2.50%
   ==============  ==============  ==============  ==============

7 Hand-off views
================

``make views`` builds the views below for the changed slice and the top,
from their final databases after the late change, under ``build/handoff``.
These are the views to be delivered. The
slice views are needed only to read the top's views in full, since the top's
views contain the slices.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - layout of the level, the top with the four slices placed
   * - LEF
     - abstract with outline, pins and obstructions, the slice's with its
       M6 bands left open
   * - Liberty
     - timing model at SS, TT and FF, each written in a session of its own,
       the top's with the inputs' driving cell left out of every arc; each
       clock pin's minimum and maximum clock tree path is the earliest and
       the latest arrival at the level's flip-flops, the slices' included,
       without derates
   * - netlist
     - final Verilog netlist, scan-stitched
   * - SPEF
     - extracted parasitics, one file, since the kit's extraction rules have
       one corner
   * - SDC
     - constraints of each mode (``func`` and ``shift``) as OpenSTA resolved
       them, with the sign-off command's helper procedures expanded

With them go the port budgets of both levels (Tacora-VF specification,
section 8) and the report of flat timing across both levels.

A view written with several corners loaded takes the slow corner's delays
into the fast one and so hides hold misses at the level above. The views of
``flow/abstract.tcl`` and ``flow/handoff.tcl`` load one corner a session.
In the frozen slice's views of build A, the clock-to-output arc of
``dec_valid`` at the smallest load is 329.8 ps at SS, 241.4 ps at TT and
190.9 ps at FF, so each view carries its own corner's delays.

8 Port budgets, flat timing and clocks
======================================

Every signal between the top and a slice is registered on both sides, and
the period at each slice pin is split between the two levels as the
Tacora-VF specification, section 8.2, derives. Flat timing reads both levels'
final netlists and parasitics together, with each slice's own parasitics in
all four instances, in each mode at SS and FF. At SS it divides the worst
setup path through each pin group of each slice instance at the pin, counts
both sides from the mean ``clk`` arrival at every register of the flat
design, and fails when either side is over its share. ``make flat-timing``
writes the budget table below, with the worst of the four instances for
each group. Slice 0's scan inputs come from the top's ports, which a
maximum delay bounds in ``func``, so they have a row of their own.

.. include:: integration_budgets.inc

The following table gives flat timing of build E: the top as signed off
but for its slice clock branches, with the changed slice of commit a50b832
in every instance (``make flat-timing-eco``).

.. table:: Flat timing of build E

   ======  ======  ==========  =========
   Mode    Corner  Setup WNS   Hold WNS
   ======  ======  ==========  =========
   func    SS      +32.1 ps    +18.1 ps
   func    FF      +285.7 ps   +7.5 ps
   shift   SS      +662.7 ps   +18.1 ps
   shift   FF      +840.9 ps   +7.5 ps
   ======  ======  ==========  =========

The ``clk`` arrival at the flip-flops of each level in ``func`` at SS, as
flat timing counts it, is given in the following table.

.. table:: Clock arrival at the flip-flops of build E, SS

   ============  =========  =========  ==========
   Level         Mean       Skew       Clock pin
   ============  =========  =========  ==========
   top           467.1 ps   37.1 ps
   slice 0       469.7 ps   59.2 ps    222.5 ps
   slice 1       469.0 ps   59.2 ps    221.8 ps
   slice 2       467.9 ps   59.2 ps    219.4 ps
   slice 3       468.8 ps   59.2 ps    220.2 ps
   ============  =========  =========  ==========

The top reaches its four slices' ``clk`` pins within 3.1 ps of each other,
since the late change gave 13 buffers of the slice branches another
threshold flavor of the same footprint, in place (Tacora-VF specification,
section 6.1), and each slice's registers lie within 2.6 ps of the top's
mean against the 15 ps allowed. At FF the branches stay 32.5 ps apart,
since their wires do not scale with the corner; hold is met there with
+7.5 ps. The slices' skew of 59.2 ps misses the specification's 55.5 ps:
the late change's new registers lie inside the span of the frozen ones,
but the frozen gated registers of the request ingress arrive later and
more unevenly in the changed slice than in the frozen one (56.5 ps, which
misses too). Every path meets setup and hold with these arrivals. The
SoC's clock tree needs only the latency of the Liberty model at the
``clk`` pin, whose clock tree paths run to the flip-flops of both levels
(section 3).

9 Status
========

The frozen levels of build C pass the sign-off command with the release
bars. The delivered design is build E, the late change (specification,
section 13) taken as an ECO on build C's routed slice at commit a50b832,
with the top's slice clock branches balanced by cell flavor. It passes
every design check of the sign-off command at both levels, flat timing in
both modes at SS and FF with every pin group within its share, and the
scan shift and reset simulations, but it is not signed off: the ECO's own
goal of nets rerouted is missed, and the slices' clock skew misses its
target (section 8). The software rule of section 4 for the release of the
hold applies to the changed design only. The power and IR-drop figures in
these notes rest on the typical-only SRAM model and are estimates.
