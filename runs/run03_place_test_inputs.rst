Run 03: placement with the test inputs timed
============================================

The flow's SDC timed ``test_mode`` and ``scan_en`` as inputs 2 ns after
``core_clk``, so that placement would build the ``scan_en`` tree for the shift
mode (RTL of commit cb8eb16, constraints before commit 4121f93).

Setup failed by 1.8 ns on recovery paths and by 1.1 ns on core paths::

    place: core_clk       wns  -1.111 ns, tns  -230.375 ns, 326 failing endpoints
    place: asynchronous   wns  -1.801 ns, tns   -41.967 ns, 24 failing endpoints

The worst paths ran from ``test_mode`` through the reset bypass to the
asynchronous resets of the falling-edge SRAM input registers, which leave half
a period, and from ``scan_en`` to scan enables across the die. Both inputs are
static in each mode, so timing them against the core clock measured nothing
real. The flow now reads the functional case analysis with its SDC, as the
sign-off modes do, and repair still buffers ``scan_en`` by its fanout limit.
With that, every group met again (core_clk +0.728 ns).

.. list-table::
   :header-rows: 1

   * - Group
     - Test inputs timed
     - Held by case analysis
   * - core_clk
     - -1.111 ns
     - +0.728 ns
   * - asynchronous
     - -1.801 ns
     - +0.929 ns
