=====================================
Flow Checks on Bad Inputs
=====================================

1 Checks
========

The stages through placement stop on four kinds of fault, and a script
holds the placed design to the floorplan and scan targets. Each check was
run once on a database or constraint file broken on purpose, or met a real
fault, and failed as the following table shows. The broken inputs were
made by short scripts outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Result
   * - SDC names (``read_constraints``)
     - Crossing patterns ``*u_apb*req_q*`` that match no register
     - ``[ERROR FLW-0001] constraints/func.sdc: [WARNING STA-0349] instance '*u_apb*req_q*' not found.``
   * - Unconstrained endpoints (``check_constraints``)
     - Port clock gate with its enable tied high
     - ``[ERROR FLW-0002] check_setup is not clean: Warning: There are 3176 unconstrained endpoints.``
   * - Macro legality (``check_macros``)
     - A 256x128 macro turned to R90
     - ``[ERROR FLW-0004] u_ram has orientation R90``
   * -
     - The same macro moved east by 1 nm, then north by 27 nm
     - ``[ERROR FLW-0006] ... is not on a row boundary and a site``, both times
   * -
     - The same macro moved onto the merge macro
     - ``[ERROR FLW-0008] ... overlaps g_mrg[0]``
   * -
     - The same macro moved to the die origin
     - ``[ERROR FLW-0007] ... lies outside the core``
   * - Supply pins (``check_supply_pins``)
     - The VDD pin of one cell disconnected
     - ``[ERROR FLW-0009] _39777_/VDD is not on a POWER net``
   * -
     - Buffers inserted by timing-driven placement, before ``global_connect`` was added to that stage (a real fault)
     - ``[ERROR FLW-0009] place28456/VDD is not on a POWER net``
   * - Grid connection (``check_supplies``)
     - Every VSS stripe on M5 removed
     - ``[ERROR PSM-0069] Check connectivity failed on VSS.`` then ``[ERROR FLW-0010] VSS has unconnected grid parts or instances``
   * - Floorplan targets (``scripts/check_floorplan.tcl``)
     - The east reconstruction macro turned to R180 and moved 8 um east, and ``org_valid`` moved to the east edge
     - 6 failed: orientation, pin_channels (6.06 um), back_to_back, east_channel (6.06 um), row_halo, pin_sides
   * -
     - The database after macro placement, before pins, taps and grid
     - row_halo and pin_sides failed, then the script stopped on the missing VDD net
   * -
     - The placed database beside the floorplan database of another netlist
     - utilization failed at 28.6% planned
   * -
     - The placed database with its M8 straps removed
     - mesh failed with supply layers M1 M2 M3 M5 M6 M9
   * -
     - A stage script that routes signals up to M8
     - routing_layers failed on ``3_1_global_place.tcl M8``
   * -
     - The database before scan replacement
     - scan_flops failed with 24,550 plain flip-flops

2 Fixes that followed
=====================

The floorplan script stopped with a Tcl error where the VDD net was
missing, which still fails the run but names no check. It now skips the
missing net, and the mesh check fails instead. The macro check first
compared only the row height, so a macro 1 nm off the site grid passed. It
now checks the site width as well.

3 Not shown
===========

The manufacturing grid test of ``check_macros`` cannot fail on this kit,
because the ASAP7 grid of 1 nm equals the database unit. The outline,
placed density, macro count, south and north band, channel mouth, pin layer
and scan port checks of the floorplan script were not run on a bad input.
