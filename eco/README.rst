Valid-sweep mask ECO
====================

The valid-sweep mask (specification, section "Valid-sweep mask") is built as an
ECO on the closed layout. The sources and scripts of the closed chip stay as they
are, so ``make`` still rebuilds its database, and the ECO starts from that
database.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``valid_sweep_mask_rtl.patch``
     - The RTL change: valid lengths in the bank controller, ``CNT_MASKED`` in the register file
   * - ``valid_sweep_mask_tests.patch``
     - The reference model, the case generator, the testbench and the run list for the mask, and ``snap_masked`` in the static crossing check
   * - ``mask_logic.sv``
     - The logic that the ECO adds to the closed netlist, written against its register outputs
   * - ``../flow/eco.mk``
     - The make stages of the ECO
   * - ``../flow/eco_cells.tcl``, ``../flow/eco_timing.tcl``
     - The edit of the closed database and the setup and hold repair of the routed change
   * - ``../signoff/puccoon_dic_eco.toml``
     - Its sign-off configuration, with the limits of the closed chip and a ``[frozen]`` table

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json`` to ``build/eco/src``, applies the patches there, and generates
the copy's test cases from its model. The ECO's design description
(``build/eco/design.json``) points into that copy, and its bench runs read the
copy's cases through ``+cases=``.

How the change is made
----------------------

``mask_logic.sv`` holds the same function as the patched RTL, with its inputs
taken from register outputs of the closed netlist and from the data input of the
MISO register. Synthesis maps it alone, at half the core period and at the
``SWEEPS`` that make builds, so its ``write_bank`` input has one bit a bank. The
equivalence check of the sign-off run proves the result equal to the patched chip
synthesized whole. ``flow/eco_cells.tcl`` then edits the closed database:

1. It counts the banks of the closed database by its SRAMs, and stops unless the
   ``write_bank`` and ``bank_valid`` registers, the ``write_bank`` width of the
   cells and ``SWEEPS`` give the same count. It also stops on a cell input that
   has no register to tap.
2. It adds the cells of ``mask_logic``, with the register names of the patched
   RTL, and joins them to the register outputs. A register that synthesis stored
   inverted gets an inverter first.
3. It drives the data input of ``pass_c2`` from the new pass decision, and adds
   the masked count to the data of the MISO register, whose closed logic reads 0
   at address 0x26.
4. It removes the bank valid flops, joins their scan neighbours, and removes
   the logic that then drives nothing. Where a removed flop ends its chain, the
   chain's scan-out multiplexer takes the flop before it.
5. It places the new cells at the mean of the pins they join and legalizes them
   while every other cell stays locked. Each new cell keeps eight free sites on
   either side while it is legalized, so that the change does not crowd the
   frozen wiring around the bank controller.
6. It gives the new flops clock, reset and scan enable buffers of their own, each
   hung on a net of the existing tree that has room under the fanout limit of 8.
   The clock buffers join only the free-running ``core_clk`` tree of ``pass_c2``,
   behind no clock gate. The reset buffers join the tree of the datapath reset
   (that of ``started``) or of the core reset (that of ``count_flagged``), as
   ``mask_logic.sv`` names them, so the soft reset clears the valid lengths and
   not the count.
7. It inserts the new flops into the core scan chains, a clock group at a time,
   and writes the new chain map.
8. It routes the changed nets globally with the layer adjustments of the
   settings (``route_layer_adjustments``), as the closed route stage does, and
   stops if that route leaves any overflow. The closed chip's congestion markers
   are dropped first, so the count is that of this route alone.

The closed flow's route stage routes them in detail. ``flow/eco_timing.tcl``
then times the extracted layout at both corners. It first repairs setup with a
margin of 0.8 ns, sizing and buffering only the new cells and the nets that join
them, because the sign-off extraction found the masked count's incrementer
0.56 ns slower than this stage does. It then pads every end under 0.05 ns of
hold whose path starts or ends at a new cell, and every scan input under that
margin, since the new clock branch delays some frozen capture clocks. A delay
cell goes on each such scan input, and the repair takes any other end. The new
and resized cells are legalized with the closed chip's cells locked, and every
net of a cell that moved or changed is routed again. That global route uses the
same layer adjustments, and it also stops on any overflow before the detailed
route. The closed flow's finish and GDS steps complete the layout. Slew and
capacitance of the changed nets are left to the sign-off run, which judges every
path.

The edit lists every cell that it adds and removes in
``build/eco/cells/changes.txt``. The removed logic cells carry the names that
synthesis gave them in the closed chip, and the ``except`` list of the
``[frozen]`` table names them. When the closed chip is synthesized again, you
must copy the new names from that list into the table, and so after each new
layout of the closed chip, since its repair names the removed buffers.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make eco-src``
     - The patched copy of the sources and its cases
   * - ``make eco-synth``
     - The patched chip synthesized whole, which the equivalence check compares with
   * - ``make eco-final``
     - The ECO database, DEF and netlist in ``build/eco/final``
   * - ``make eco-gds eco-picture eco-views``
     - Its GDS, picture and hand-off views (``build/eco/views``)
   * - ``make eco-bench``
     - The sign-off command's bench, coverage and mutant checks on the patched sources, as CI runs them
   * - ``make eco-crossing-sim``
     - Every bench run on the patched sources in the simulator, with the static crossing check, as CI runs it
   * - ``make eco-latency eco-scan-check eco-xprop``
     - The latency check on the patched RTL, scan shift through every chain of the ECO netlist, and known control outputs after reset on both
   * - ``make eco-signoff-run``
     - The sign-off command on the ECO alone

``make signoff`` runs all of them after the closed chip.
