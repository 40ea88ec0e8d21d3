Tap order of the derivative's history
=====================================

Two layouts of ``dte_lane_4k`` with ``make VARIANT=_4k NUM_CORES=4 lane-gds``, the first at 264bc23 as it
stood and the second at daf2b91, whose history decodes the tap selects in the read cycle. Figures are
from each run's final reports, and the reg-to-reg figures from the timer on each run's final database,
extracted on the slow and fast rules as the flow's final step extracts them.

.. list-table::
   :header-rows: 1

   * - item
     - 264bc23
     - daf2b91
   * - synthesized cells
     - 22,599
     - 22,534
   * - final instances without fill
     - 31,636
     - 31,551
   * - cell area without SRAMs and fill (um2)
     - 480,003
     - 479,464
   * - worst setup of every group at slow
     - -0.317 (``core_rst_n`` into ``u_read``)
     - +0.029 (``core_clk`` test paths)
   * - worst reg-to-reg setup at slow
     - -0.21, ``word_half[2]`` to ``u_farrow.g_part[1].g_quadratic.v2[17]``
     - +0.07, into ``u_farrow.g_part[1].g_quadratic.u_power_1.result[18]`` (R+8)
   * - worst into the interpolator's first registers
     - -0.21, 9 endpoints below zero
     - +0.21, ``tick_delay[5]`` through the store select into ``v1[17]``
   * - from the pin registers into those registers
     - not split out
     - +0.24 from ``bank_word[112]``, +0.30 from ``word_select[26]``
   * - ``B_DOUT`` into the pin registers
     - +0.42
     - +0.38
   * - worst hold at fast, ``core_clk`` and ``lane_clk``
     - +0.088 and +0.055
     - +0.056 and +0.067
   * - router violations, antennas, wiring faults
     - 0, 0, 0
     - 0, 0, 0

In the first layout the stage held the half select, the rotation by ``word_oldest_bank``, the hit
multiplexer and the fill mask in series, and the half bit's fanout of 32 alone took about 1.2 ns before
the first select. In the second the stage is an AND-OR of registered selects and words, and what is left
of the path is the wire from the bank columns and the Farrow coefficients' adders. The worst hold of
``core_clk`` after is at the input registers ``release_request``, ``tick`` and ``drop``; the new select
registers hold with +0.29 ns.

The ``core_rst_n`` paths into ``u_read`` of the first layout, the known shift-mode reset problem, pass
in the second at +0.44 ns. Nothing in the history changed them, so we take that as placement noise.
Global routing overflow was read for neither layout.

A third run at b1e5076, the second's RTL on the flow with the derivative's new reset trees (1f01eca),
gave +0.098 ns at slow over every group, +0.10 ns reg-to-reg (into ``u_power_0``, R+9), +0.11 ns into
the interpolator's first registers (``v2[16]``), +0.37 ns from ``B_DOUT``, hold +0.055 and +0.067 ns,
22,534 synthesized cells and no router, antenna or wiring faults. The tap-order stage's margin thus
moves by about 0.1 ns with the layout around it.
