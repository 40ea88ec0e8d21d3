Release 1.2.1
=============

Run: a clean clone of commit 0f7fa00 inside the project's folder, with an empty build folder, then
``make NUM_CORES=8 signoff RELEASE=1`` (38 min 25 s), ``make handoff`` and ``make eco-drc-extra``. CI
(``.ci/run`` with an empty ``HOME`` and ``NUM_CORES=4``) ran beside it on a second clean clone of the
same commit and passed its 11 checks in 14 min 20 s.

The build rebuilt release 1.2's two levels from the committed sources. The ECO stage then found the
rebuilt start equal to the committed digest of the released base layers before it changed anything::

   base digest: build/dte_top/6_final.def: sha256 dd08939c...b533f5 instances 149011 fill 135179

and made the change::

   eco: 18 spare cells rewired, 14 new nets, 35 start nets with other pins, 0 tie nets removed
   eco: 49 nets routed again
   eco: 29 neighbours with wires over the change's pins routed again
   eco: 13320 nets held as fixed wiring
   final figures: 0 violations, 0 antenna violations, 0 wiring faults

The final DEFs of the partition, of the top and of the changed top are byte for byte those of the main
tree's build, in which the ECO level's figures were recorded (runs/signoff.csv). The verdicts, under the
release bars::

   SIGNOFF PASS dte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dte_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dte_top_eco2: 33 passed; not applicable: rebuilt

``dte_top_eco2``'s ``frozen`` check kept ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` with 0 changes, and its goals read::

   cells_added 0 (at most 0)        cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)        cells_resized 0 (at most 0)
   nets_rerouted 76 (at most 150)

Its ``equiv`` proved 1,587 of 1,587 registers against the patched RTL's netlist, the four spare flops
under their spare names among them, ``bench`` passed its 12 runs with the ``clip`` run, and ``faults``
caught both clip faults in that run.

Every own check passed after the sign-off runs, for release 1.2's levels as in runs/r21 and for the
changed top: the reset check on the patched RTL with its bad input failing (``UNKNOWN
u_combiner.clip_status``), the guard's fault (one fill cell of the start moved by a site stops the stage),
the scan shift through every chain at zero delay and with the routed delays at slow and fast (chain 8
keeps its 1,526 flops, and a chain one flop short fails), the floorplan check with the mapping (28 items,
and both bad mappings reported on the spare wiring item), flat timing (430 items) and its 17 faults.
``make handoff`` collected 52 files at 0f7fa00 with no uncommitted changes. The kit's extra DRC rules on
the changed top ran 862 rules with the same two M4.d markers at the partition's black-box edge as on
release 1.2's top (runs/r21), which sign-off does not count.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - group
     - band
     - cells used
     - function
   * - 00
     - loader, beside the read multiplexer
     - ``nand0``, ``inv1``, ``nand1``; ``xor``; ``mux``; ``aoi``, ``inv0``
     - the read terms of bits 18, 19, 20 and 21
   * - 03
     - register file
     - ``nor0``; ``nand0``, ``inv0``
     - the ``STATUS`` select; bit 19's term
   * - 07, 10, 09, 11
     - deskew, combiner
     - ``flop0``, ``mux`` of each
     - ``clip_status[0]`` to ``[3]`` with their hold muxes

Left as built: the other 222 of the top's 240 spares, groups 01, 02, 04 to 06, 08 and 12 to 15 whole,
and the partition's 180.

The joining points that the stage found by simulating the released netlist, and the mapping as built,
from ``build/dte_top_eco2/points.log`` and ``reports/eco_mapping.rpt`` of this run::

   decode select_n _01204_
   join 18 _14938_/A2 _07027_        join 19 _14951_/C1 net4001
   join 20 _14960_/A1 _07049_        join 21 _14976_/C1 _07064_

   spare_03_nor0   A=_01204_ B=u_regfile.table_read_pending Y=eco_status_select
   spare_07_mux    A0=spare_07_flop0_scan A1=u_combiner.tx_saturated\[0\] S=net750 X=eco_clip_next_0
   spare_07_flop0  D=eco_clip_next_0
   spare_00_nand0  A=eco_status_select B=spare_07_flop0_scan Y=eco_clip_term_n_18
   spare_00_inv1   A=_07027_ Y=eco_read_data_n_18
   spare_00_nand1  A=eco_clip_term_n_18 B=eco_read_data_n_18 Y=eco_join_18
   spare_10_mux    A0=spare_10_flop0_scan A1=u_combiner.tx_saturated\[1\] S=net783 X=eco_clip_next_1
   spare_10_flop0  D=eco_clip_next_1
   spare_03_nand0  A=eco_status_select B=spare_10_flop0_scan Y=eco_clip_term_n_19
   spare_03_inv0   A=eco_clip_term_n_19 Y=eco_clip_term_19
   spare_00_xor    A=net4001 B=eco_clip_term_19 X=eco_join_19
   spare_09_mux    A0=spare_09_flop0_scan A1=u_combiner.tx_saturated\[2\] S=net816 X=eco_clip_next_2
   spare_09_flop0  D=eco_clip_next_2
   spare_00_mux    S=eco_status_select A0=_07049_ A1=spare_09_flop0_scan X=eco_join_20
   spare_11_mux    A0=spare_11_flop0_scan A1=u_combiner.tx_saturated\[3\] S=net849 X=eco_clip_next_3
   spare_11_flop0  D=eco_clip_next_3
   spare_00_aoi    A1=eco_status_select A2=spare_11_flop0_scan B1=_07064_ Y=eco_read_data_n_21
   spare_00_inv0   A=eco_read_data_n_21 Y=eco_join_21

The ``S`` nets of the hold muxes (``net750`` and so on) are the strobe registers' outputs.

Before and after
----------------

Sign-off figures of release 1.2's top (runs/r21) and of the changed top:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r21)
     - 1.2.1 (r23)
   * - setup, func, slow
     - +0.330 ns
     - +0.330 ns
   * - setup, shift, slow
     - +0.622 ns
     - +0.622 ns
   * - hold, func, fast
     - +0.086 ns
     - +0.086 ns
   * - hold, shift, fast
     - +0.086 ns
     - +0.086 ns
   * - flat setup, slow / hold, fast
     - +0.148 / +0.082 ns
     - +0.145 / +0.082 ns
   * - ``core_clk`` spread and skew, flat
     - 0.438 / 0.597 ns
     - 0.439 / 0.597 ns
   * - Gray skew and delay, flat
     - 0.59 / 1.94 ns
     - 0.59 / 1.94 ns
   * - power, typical
     - 180.48 mW
     - 180.49 mW
   * - IR drop, VDD
     - 0.268%
     - 0.268%
   * - wire length
     - 1,244,789 um
     - 1,249,012 um

Setup and hold at the endpoints of the new paths, at sign-off (``make eco-pin-slacks``;
``rd[B]`` is ``u_apb_bridge.response_data[B]``'s D pin):

.. list-table::
   :header-rows: 1

   * - endpoint
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - ``rd[18]``
     - +0.931 to +0.896
     - +0.268 to +0.268
     - +31.837 to +31.802
     - +0.268 to +0.268
   * - ``rd[19]``
     - +1.217 to +1.049
     - +0.250 to +0.250
     - +32.123 to +31.955
     - +0.250 to +0.250
   * - ``rd[20]``
     - +1.002 to +0.923
     - +0.264 to +0.269
     - +31.908 to +31.829
     - +0.264 to +0.269
   * - ``rd[21]``
     - +0.493 to +0.745
     - +0.253 to +0.252
     - +31.399 to +31.651
     - +0.253 to +0.252
   * - clip flops' D
     - +6.008 and more
     - +0.314 and more
     - +36.914 and more
     - +0.314 and more

Bit 21 gained 0.25 ns. Its register-side net (``_07064_``, a NAND4 output) had a 0.107 pF detour in
release 1.2; routed again to the AOI21 beside the read multiplexer, it has 0.072 pF. Bits 18 and 20 carry
the table reads through their joining pin and lost 0.035 and 0.079 ns; bit 19 lost 0.168 ns on its
register side, where the XOR gate joins.

What the stage learned
----------------------

Routed in full, the router moved 43 neighbours and took a table bank's write data bit 23 along Metal5 to
the die's east end, over the SRAM pins' slew limit (runs/r22). Holding every other net fixed fixed that.
Released neighbours had included five clock leaves, whose wires lay over the spare flops' clock pins;
only pins that the change connects now release neighbours, and clock nets never. Flat timing then read
the ``core_clk`` spread at 0.470 ns against 0.45. A TopMetal1 wire of bit 19's term on the track beside
the clock root added 12 fF to it, so held clock wires now keep their next track free above Metal2; and
the final session had read the DEF without the platform's layer values, so its extraction gave vias the
technology LEF's tenfold resistance. With both fixed, the spread reads 0.439 ns.

Not checked, or open
--------------------

- The 0.464 ns spread with the LEF's via resistance: the flow's own extraction, on which the clock budgets
  were set, gives vias a tenth of it, and release 1.2's top was not timed with the LEF's values. Sign-off
  extracts on its own, and its ``clocks`` check passes.
- The bench's clip checks hold the RTL's synchronizers, and no read falls between two strobes while
  strobes run (``tb/README.rst`` in the patched bench).
- The Python model does not cover ``STATUS``, so the clip bits are checked against the bench's own model
  (``combine_clips`` in ``tb/dte_tb_model.sv``) alone.
