Metal-only changes
==================

These are the stages of release 1.2.1's metal-only change on the top, kept for the next change of
that kind. The change itself, its spare mapping, its joining points and its sign-off configuration are
at the release commit of 1.2.1 (0f7fa00), which rebuilds it.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``base_digest.py``
     - digest of a filled final DEF's base layers (masters, places, orientations, fill included), and the
       guard that stops the change on a start that differs from the committed digest
   * - ``eco.tcl``
     - rewires the mapped spares on the filled final database, holds every other net, routes the
       change's nets and writes the routed DEF
   * - ``splice.py``
     - puts the change's routed nets back into the start DEF
   * - ``final.tcl``
     - reads the spliced DEF and writes the final database and netlist
   * - ``timing.tcl``
     - timing of the changed level in one mode and corner
   * - ``changes.py``, ``pin_slacks.py``
     - changed nets and cells, and the slacks of the change's endpoints against the start's
   * - ``scan_order.tcl``
     - the scan order of a routed level, which a change must keep
