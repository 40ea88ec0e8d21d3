Trials of release 1.3.2
=======================

These runs came before the release run of 1.3.2 (runs/r27) and decided what went into it. All ran on
the main tree at the commits named, with ``NUM_CORES=8`` for the layout and four jobs for the benches.

Core reset and the bridge's request
-----------------------------------

The random-start reset bench had reported three cases of seeds 4 and 8 as open: a draw that left the
APB slave's ``request`` high outside ``APB_WAIT``, which core reset alone did not clear, so that the core
side ran the drawn access after the reset (13 core-side accesses for 12 answered with OKAY). In
893a751 the synchronized copy of core reset clears the request in every state, and an access still
waiting for ``pready`` ends with PSLVERR as before. The specification's row for ``core_rst_n`` (section
Clocks, resets and modes) now says what such an access sees.

.. list-table::
   :header-rows: 1

   * - run
     - before (runs/r26)
     - after (``make reset-random-check``, 551da97)
   * - seeds
     - 1 to 8
     - 1 to 16, four at a time
   * - cases passed
     - 493 of 496, 3 open
     - 992 of 992
   * - draws of core reset alone with a request outside ``APB_WAIT``
     - 5 of 32 open over seeds 1 to 16 (by hand)
     - 8 of 32, all passing
   * - old bridge (``request_kept``)
     - none
     - fails seed 4 with ``u_apb_bridge.request is 1 at the end of core reset``
   * - target time
     - 86 s
     - 50 s

Only the top's netlist changes with the fix. The partition's synthesized netlist and final DEF kept
runs/r25's digests (774a8179d5c44273 and f936f8783dda8e36) through every layout below.

The top laid out again
----------------------

The first layout of the changed top (``make NUM_CORES=8 top-gds`` at 893a751) passed every layout check
of sign-off that was run (``--only`` with the layout checks, drc and lvs left out): setup +0.172 ns and
hold +0.098 ns. ``make flat-timing`` failed one of 430 items::

   FAIL: slow/shift offset.lane0: -0.252 to -0.065 ns, padded -0.400 to 0.400, 0.149 ns to spare, margin 0.2

The tree stage builds a chain of buffers in front of each partition's ``lane_clk`` pin until the lane
clock meets ``core_clk`` there on the placement estimate, and it had reported lane 0 within 0.001 ns. A
fresh global route of that database read lane 0 at -0.095 ns and flat timing of the routed top at -0.158
ns (centre of the window). Lane 0's chain held four ``buf_1`` and two ``buf_2``. The weak stages turned the
estimate's error on their wires into about 0.11 ns more delay at the slow corner than the global routes
showed, while the other lanes came within 0.05 ns of their global-route figure.

.. list-table::
   :header-rows: 1

   * - flow
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - spare at lane 0
   * - tree stage only (893a751)
     - -0.252 to -0.065
     - -0.184 to -0.001
     - -0.157 to 0.019
     - -0.086 to 0.086
     - 0.149 ns, fails
   * - chains sized again on the global routes
     - -0.238 to -0.051
     - -0.078 to 0.095
     - -0.069 to 0.099
     - -0.112 to 0.062
     - 0.162 ns, fails
   * - buffers only taken out on the global routes
     - -0.248 to -0.061
     - -0.075 to 0.099
     - -0.169 to 0.009
     - -0.087 to 0.085
     - 0.152 ns, fails
   * - as the last, and no ``buf_1`` in the chains (5aa56be)
     - -0.157 to 0.021
     - -0.090 to 0.082
     - -0.045 to 0.121
     - -0.091 to 0.080
     - 0.243 ns, passes

Offsets in ns, slow corner, shift mode, ``core_clk`` less the lane clock at the partition pins. Sizing on
the global routes failed because a larger buffer moved in legalization and lengthened the wires that the
estimate had read. The flow keeps both changes that stand in the last row: the global route stage takes
buffers out where ``core_clk`` comes first, and the chains use ``buf_2`` to ``buf_8``. Flat timing then
passed all 430 items, and the layout checks of sign-off passed again with setup +0.275 ns and hold
+0.092 ns. The release run repeats these layouts.

Mutants
-------

``patience`` in the top's configuration multiplies the sign-off command's time-outs. Two runs of
``signoff run signoff/dte_top.toml --only mutants`` each with its own ``--out``, with ``patience`` at 4
and at 10, gave 24 of 30 and the same six survivors (0, 18, 19, 25, 27 and 29), and every proof and
spread command kept its limit of 20 s and 23 s of processor time (``prlimit --cpu`` in its ``.cmd``
file). The two runs took 3 min 59 s and 4 min 44 s. The configuration keeps ``patience = 4`` with that
note.

``make mutant-proofs`` (7568429) proves three of the top's survivors silent at the ports of their module
with Yosys and ABC: mutants 0 and 27 in ``dte_deskew`` under every input, and mutant 29 in
``dte_elastic_read`` under every input whose resets span a clock edge. Two bad models differ in frames 9
and 3. eqcheck, tried first, refuses RTL on both sides (``golden-unparsable``, exit 4).

The partition's mutant 92 (``clear_pending`` inverted) needs a ``seg_clear`` an odd number of cycles ahead
of its tick, which the interface allows and the top never sends. The path engine bench now has a clear
one and three cycles ahead of its tick, and fails on the change at tick 721 (5a3c9f2).

Not run here: DRC and LVS of the new top, and the sign-off bench on the new layout. The release run makes
both.
