Trial of one live clip bit on the top's spares
==============================================

Run: ``make NUM_CORES=4 eco-trial`` in the main tree, with the stage and mapping of commit 9c6c668. The
trial patch (``eco/trial/rtl.patch``) adds ``clip_status[0]`` and ``STATUS`` bit 18 alone, and the top's
synthesis script gave its reference netlist. The stage ran the rows of bit 18 and the shared select of
``eco/mapping.tsv`` on release 1.2's filled final top, and sign-off then ran ``structure``, ``equiv``,
``rtl``, ``frozen`` and ``slack`` on the ECO level's configuration, with the trial's netlist, DEF and
design file put in by ``make`` (``build/dte_top_eco2_trial``).

The rebuilt start matched the committed digest of release 1.2's base layers before anything changed::

   base digest: build/dte_top/6_final.def: sha256 dd08939c...b533f5 instances 149011 fill 135179

The stage took 6 spares. Spare flop ``spare_07_flop0`` holds the bit, with its group's mux as the hold
mux (Q on A0, ``tx_saturated[0]`` on A1, ``tx_strobe[0]`` on S). ``spare_03_nor0`` makes the select from
the netlist's own inverted ``STATUS`` decode (``_01204_``, found by simulating the released netlist over
every address) and the table-read flag. Bit 18's read data has no register-side gate of its own, so the
term joins the load mux's data pin ``_14938_/A2``, through ``spare_00_nand0``, ``spare_00_inv1`` and
``spare_00_nand1``.

What sign-off said:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - ``structure``
     - 6 of 6
     - the spares left unused raise no item
   * - ``equiv``
     - 6 of 6
     - 1,584 of 1,584 registers' next states, clocks and resets, so the spare flop is proved against
       ``u_combiner.clip_status`` under its spare name with no setting
   * - ``rtl``
     - 7 of 7
     - 53 of 5,982 compare points rest on random cycles (the combiner's sums), as for the top before
   * - ``frozen``
     - 5 of 5
     - ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` with 0 changes;
       ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 31
   * - ``slack``
     - 45 of 45
     - top setup +0.331 ns and hold +0.086 ns, as in release 1.2 (+0.330 and +0.086)

Setup and hold at the new paths' endpoints, sign-off's own figures (``flow/eco/pin_slacks.py`` on the
two sign-off folders, release 1.2's from runs/r21's build). The shift-mode hold of the spare flop is the
check of review row 33, since the select is launched on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - mode, corner
     - setup 1.2
     - setup trial
     - hold 1.2
     - hold trial
   * - ``response_data[18]`` D
     - func, slow
     - +0.931
     - +0.877
     - +0.743
     - +0.743
   * - ``response_data[18]`` D
     - func, fast
     - +5.330
     - +5.299
     - +0.268
     - +0.268
   * - ``spare_07_flop0`` D
     - func, slow
     - tied
     - +6.276
     - tied
     - +0.882
   * - ``spare_07_flop0`` D
     - func, fast
     - tied
     - +7.313
     - tied
     - +0.314
   * - ``response_data[18]`` D
     - shift, slow
     - +31.837
     - +31.783
     - +0.743
     - +0.743
   * - ``spare_07_flop0`` D
     - shift, fast
     - tied
     - +38.218
     - tied
     - +0.314

The trial's first layout let the router route the whole design as it wished. It moved 23 neighbours
for the change's 16 nets, and bit 18 read +0.797 ns. The same router run on all four bits rerouted a
table bank's write data (``net1095``) along Metal5 as far as 4,588 um east, and sign-off's
``electrical`` failed at the SRAM pins' slew limit (0.671 against 0.595 ns). So the stage now holds every
other net as fixed special wiring and routes only its own nets and the neighbours with Metal1 or Metal2
wires over a pin that the change connects (17 here, 29 for four bits), then splices those routes into
the start's DEF. Clock nets are never released, and their held wires keep the next track free above
Metal2. The table above is from that stage. The router's check, the antenna check and the wiring check
found nothing on the spliced DEF.

Left out here: the bench, which the one-bit patch does not have, and every layout, deck and electrical
check, which the whole change's sign-off makes (runs/r23).
