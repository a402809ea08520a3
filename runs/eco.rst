Kit update and its ECO
======================

The late kit release bans the drive-16 buffers and inverters, the four-input
multiplexer and the scan flop with set and reset, and raises the unit
capacitance of Metal2 to Metal5 by 10%. ``make kit-update`` writes an updated
copy of the kit into ``build/kit_update/`` and checks its own result, and
``make eco`` applies the ECO to the frozen layout of ``make final``. The
frozen scripts are unchanged, so ``make gds`` still rebuilds the frozen
database byte for byte (DEF and netlist compared).

Kit update
----------

Each row of an extraction-rules table holds a spacing, the coupling
capacitance, the capacitance to ground and the resistance. The script scales
the two capacitance columns by 1.1 in every table of Metal2 to Metal5 (196,
232, 231 and 206 rows), and ``CAPACITANCE CPERSQDIST`` and
``EDGECAPACITANCE`` of the same layers in the technology LEF (8 lines).
Resistance and spacing stay. The flow's wire estimates (``setRC.tcl``) get
the same factor. The four banned cells (``sg13g2_buf_16``,
``sg13g2_inv_16``, ``sg13g2_mux4_1``, ``sg13g2_sdfbbp_1``) are marked
``dont_use`` in the three Liberty copies and taken out of a copy of the cell
LEF. ``make kit-update-fails`` shows the script refusing a technology LEF
without Metal4.

ECO
---

The frozen layout held 24 ``sg13g2_buf_16`` and 48 ``sg13g2_inv_16``, most
of them in the clock trees, and no multiplexer or set/reset flop. Each was
resized in place to the drive-8 cell, which fits inside the old outline.
Setup, hold, slew and load were then repaired at the new capacitance with
every cell that kept its master locked, so that legalization moved only new
and resized cells. The nets whose pins changed were routed again on top of
the frozen wiring.

.. list-table:: ECO changes (make eco)
   :header-rows: 1

   * - figure
     - value
   * - banned instances before, after
     - 72, 0
   * - cells resized (banned ones included)
     - 77
   * - cells added (hold buffers), removed
     - 180, 0
   * - legal cells moved
     - 0 of 62,065
   * - nets routed again
     - 451
   * - router violations, antenna violations
     - 0, 0

.. list-table:: Sign-off figures, frozen and ECO layouts
   :header-rows: 1

   * - figure
     - frozen (commit ff1abe6)
     - ECO (commit af2e78c)
   * - setup WNS, slow corner
     - +0.849 ns
     - +0.405 ns
   * - hold WNS, fast corner
     - +0.084 ns
     - +0.095 ns
   * - SRAM clock lead, slow corner
     - 1.02 to 1.04 ns
     - 1.00 to 1.03 ns

The extra capacitance costs setup 0.44 ns, and the slowest paths still meet
the period. The sign-off's ``frozen`` check finds pins, pin order, outline
and logic unchanged, and its goal on the share of legal cells moved reads 0%
against the 5% allowed.

The sign-off reads the frozen DEF for its ``frozen`` check with the LEFs of
its ``[platform]`` list, and that DEF still holds the banned cells. The ECO
configuration therefore lists the updated technology LEF with the installed
cell LEF. A banned instance left in the ECO layout is still caught twice:
the ECO script stops on one, and the GDS is streamed with the updated cell
LEF, which lacks them (seen to stop on the frozen DEF, "2 cells without a
layout").

The one ``make signoff`` at commit f29e048, which rebuilt both layouts from
an empty build folder, gave the same ECO figures and SIGNOFF PASS for the
ECO again (``signoff.rst``); the ECO's DEF and netlist came out the same in
two builds, and their SHA-256 sums are now compared at each rebuild.
