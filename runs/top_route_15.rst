Top route 15: the clock pin stage checked on its new wires, and a routed closure stage for flat timing
======================================================================================================

Route 14 missed two of the own checks on sign-off's parasitics (make_signoff_1):

- Clock figures: ``clkbuf_12_1_0_clk/A`` at 94.3 ps at SS, 87.4 ps at TT and 85.1 ps at FF, against 80 ps. The
  clock pin stage had resized its driver ``clkbuf_11_0_0_clk`` (BUFx8 to BUFx12f) on the old wires' slews, 84.2 to
  69.2 ps by the flow's timer, but routed the net again on M4 to M7, where the router took 244 um for the tree's
  211 um (M6 157 um, M7 71 um, M4 10 um against M6 166 um and M7 41 um). On the new wires the flow's timer reads
  93.4 ps.
- Flat timing: setup -15.2 ps at SS in func at ``sch_error_valid``. The top alone meets it by 27.5 ps (flow's
  timer), 48.4 ps of which is clock reconvergence: its port reference is a strip register that shares the tree
  with ``core_reset_delay_q[1]`` down to ``clkbuf_11_0_0_clk``. Flat timing takes its reference from all
  registers, a gated bank register whose early arrival is 569.4 ps at SS, and shares only the trunk. The path
  itself runs from ``core_reset_delay_q[1]`` through 16 buffers and inverters of the core reset's tree to the
  NOR2 that gates ``sch_error_valid``, 530 ps of data path.

Fixes, both on the routed layout, so that the placement, the trees and every other wire stay as they are:

1. Clock pin stage (``flow/top/clock_pins.tcl``). The resized driver's net is routed again on M6 and M7, the
   layers that its old route used. The layers bind only when set after the wires are taken out, before the
   incremental global route ends: set at the start of the stage the net came back at 97.0 ps, and the stage's new
   check on the new wires stopped the run. BUFx10 is offered between BUFx8 and BUFx12f, since the smallest change
   of drive moves the branch's latency least. The stage now fails when a resized driver's net is over the aim on
   its new wires.
2. Closure stage (``flow/top/closure.tcl``, folder ``build/top/final``; the clock pin stage now saves to
   ``build/top/clock_pins``). It adds 60 ps to the output budgets of the clk domain and runs the flow's routed
   repair against them, with the hold margin of the route stage, routing each round again.

Trials at 4 threads, each from the same routed database with the final bank views (flow's timer, SS):

=========================================  ===================  =========  =========  =====================
Clock pin stage                            clkbuf_12_1_0_clk/A  Setup, ps  Hold, ps   Taken
=========================================  ===================  =========  =========  =====================
route 14: BUFx12f, rerouted on M4 to M7    93.4 ps              +4.2       +14.8      route 14
BUFx12f, rerouted on M6 and M7             69.5 ps              -1.1       +5.2       no
BUFx10, rerouted on M6 and M7              75.3 ps              +6.1       +7.9       yes
=========================================  ===================  =========  =========  =====================

The faster branch captures ``u_l1_arbiter`` registers earlier, hence the setup and hold that BUFx12f costs.

The closure stage on the taken clock pin stage::

    closure: before the stage setup 6.1 ps, hold 7.9 ps, 0 slew violations
    closure: with 60 ps of output margin setup -38.9 ps
    closure: after the repair setup 0.3 ps, hold 10.1 ps, 0 slew violations
    closure: 0 router markers left
    closure: against the budgets setup 6.1 ps, hold 9.2 ps, 0 slew violations

The repair resized 12 cells for setup (6 endpoints) and 14 for hold in two rounds, and inserted none. The make flow
of ab13165 gave the same final DEF as the trial (MD5 ``d74f0693530f2808bcbeea1d603d4b1d``; clock pin stage
``c32a218030cb56049ed06f7f18cc54d7``). Floorplan to detailed route are route 14's, file for file.

The margin of 60 ps covers the gap that route 14 showed between the top alone and flat timing on this output, 27.5
ps by the flow's timer against -15.2 ps flat on sign-off's parasitics (about 43 ps), with room for the closure's own
changes.

Results. The whole sign-off of route 15, top_signoff_11, gives SIGNOFF PASS: setup +2.3 ps, hold +9.2 ps; its
output_setup item now reads +96.8 ps at ``sch_error_valid``. The own checks on it (own_checks_5): flat timing passes
(setup +5.5 ps, hold +4.1 ps), and so do the clock figures (worst clock pin 76.2 ps at SS). The closure's hold repair
left 25 ``rf_spill_data`` inputs of bank 2 at 9.6 to 10.0 ps of hold by sign-off, under the port nets' 10 ps aim, which
route 14 met.
