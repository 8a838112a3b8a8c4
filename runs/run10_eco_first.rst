Run 10: first ECO layouts of the valid-sweep mask
=================================================

The first ECO layout was built with the scripts that commit f827c83 holds, from
the closed database of run 09's commit, and judged with ``signoff run
signoff/puccoon_dic_eco.toml -j 8 --only logic,timing,layout,decks,goals``. It
added 722 cells and removed 36. The routing, antenna, DRC and LVS checks passed
on the first try, with no router violation left after the incremental route.
Four checks failed::

    FAIL  slack    fail setup/func/slow_1p08V_125C: -0.24009 ns, u_core.u_bank.cell_count[1]$_DFFE_PN0P_/Q
                   to u_core.u_bank.ev_masked$_DFF_PN0_/D; 2 of 19878 endpoints miss
    FAIL  frozen   fail placement: 36 changes: _48798_ (removed), _59237_ (removed), ...
    FAIL  equiv    fail registers: 20 of 9347 registers' next states differ from the synthesised netlist:
                   u_core.u_bank.ev_masked, u_core.u_bank.pass_c2, u_core.u_bank.valid_length[0][0], ...
    ERROR power    error run: power.workload is plusargs, or one of the bench's runs

Causes and fixes:

* Equivalence. Synthesis stores ``write_bank[0]`` and ``active_length[10]``,
  which reset to 1, inverted, since the kit's scan flop has no set. The ECO
  tapped their outputs as if they were true, so bank 0's valid length and bit 10
  of every valid length were wrong. The edit now reads the register record of
  synthesis and puts an inverter behind each inverted register.
* Setup. The pass decision compared the count with seven valid lengths and
  combined the results in one cycle, 6.6 ns of logic through cells that the
  legalizer had spread over up to 217 um. The comparison is now registered one
  cycle ahead (``bank_holds``), as the length comparison of the closed design
  already was. Entries come at most every second cycle, so the result is
  current. The change went into the RTL patch and ``eco/mask_logic.sv``, and the
  ECO bench passed again with it.
* Frozen placement. The 36 removed cells (the eight bank valid flops and 28
  cells of their logic) are listed under ``except``.
* Power. The ECO's bench runs carry ``+cases=``, so the workload is named by its
  plusargs in the ECO's configuration.

A second layout with these fixes (not committed as such) passed equivalence,
frozen, gate simulation and power, and failed setup again::

    FAIL  slack    fail setup/func/slow_1p08V_125C: -0.14589 ns, u_core.u_bank.valid_length[6][1]$_DFFE_PN0P_/Q
                   to u_core.u_bank.bank_holds[6]$_DFF_PN0_/D; 1 of 19894 endpoints miss

The launch flop's clock arrived at 2.73 ns and the capture flop's at 1.47 ns.
Each new leaf buffer had joined the nearest net above a leaf, but the closed
tree's leaves lie at different depths, from 1.5 to 4.6 ns of latency. The
clock buffers now form one branch: leaf buffers of eight flops each, fed by
branch buffers on the net two stages above the leaf of ``cell_count[0]``, so
every new flop has the count's number of stages. With that, and the hold
padding of the change's ends raised to 0.05 ns, ``--only slack,electrical`` on
a trial layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
     - Clock branch
   * - Setup, func slow
     - -0.240 ns
     - -0.146 ns
     - +0.862 ns
   * - Hold, fast
     - +0.033 ns
     - not recorded
     - +0.012 ns
   * - Cells added by the edit, delay cells, cells removed
     - 719, 3, 36
     - 723, 5, 36
     - 726, 19, 36

The worst hold after the change is a frozen scan link (``pending_taper[4]`` to
``shadow_taper[29]``) at +0.012 ns, against +0.046 ns on the closed chip. The
branch buffers load the net that also clocks ``shadow_taper``, so its clock
arrives a little later. The second layout's decks were stopped unfinished, and
only the slack and electrical checks ran on the trial layout.
