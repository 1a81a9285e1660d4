=====================================
First Placement of the Full RTL
=====================================

1 Run
=====

The flat netlist of the first synthesis went through the stages from
floorplan to detailed placement (``make place``) with eight threads, the
slow and fast Liberty loaded and placement-estimated wires. Clocks are
ideal at this point. The following table gives each stage's time.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Seconds
   * - 2_1_floorplan
     - 15
   * - 2_2_macros
     - 28
   * - 2_3_pins
     - 17
   * - 2_4_tapcell
     - 14
   * - 2_5_pdn (with both grid checks)
     - 178
   * - 2_6_scan
     - 23
   * - 3_1_global_place
     - 115
   * - 3_2_repair
     - 533
   * - 3_3_detail_place
     - 238

2 Timing-driven placement
=========================

Global placement was first run with ``-timing_driven``. Its rebuffering
pass reported the following after 17 minutes and was stopped::

       Iter   |    Area   | Removed | Inserted |   Pins
            0 |     +0.0% |       0 |        0 |    151607
        15100 |     +0.3% |     561 |     1813 |    136507

Placement is now driven by wire length and took 115 s. The repair stage
does the timing, so the landing check can run to global placement within
its time.

3 Reset bound of the APB port
=============================

The first repair began at a worst slack of -4,119 ps on ``pready``. That
port is ``pready_q`` masked by the raw ``presetn``, and the path from
``presetn`` was bounded to 943 ps while the port's output budget is 5 ns,
which the bound must also hold. The ``presetn`` bound is now one APB
period (10 ns), and the path meets it.

4 Results
=========

The following table gives the slow-corner setup and the fast-corner hold at
each point of the run, with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 14 14

   * - Point
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - After global placement and electrical repair
     - -844
     - -2,327,209
     -
     - 51.3%
   * - After repair and detailed placement
     - -279
     - -1,122,076
     - -15
     - 52%

The worst path starts at the forward transpose macro
``u_fwd.g_bank[0].u_rf.u_regfile`` and ends at ``u_fwd.u_col.proc_c[107]``
without a capture register at the macro. The 7,036 failing endpoints lie in
u_fwd (2,531), u_inv (2,333), u_nbr (1,552), u_recon (161), u_east (110),
u_west (103), u_quant (69) and a few other units, and 130 are ports or
unnamed registers. The tightest crossing path, ``u_apb.req_addr[2]`` to
``u_regs.ack_rdata[4]`` through the register read multiplexer, meets its
943 ps bound by 12.9 ps.

The placed design holds 163,205 cells besides taps and macros, 15.4% of
them SLVT. The floorplan script passed all 18 checks on the detailed
placement (51.9% planned utilization, 51.7% placed). The early sign-off
run on the global placement passed lock, placement (taps), exceptions, constrained and sdc in
both modes in 2 min 42 s.

5 Landing check time
====================

The landing check's flow part (synthesis, the stages to global placement,
the early sign-off run and the floorplan script) took 17 min 16 s on a
fresh copy of the working tree with an empty HOME. Synthesis missed the
cache there and took 8 min 15 s, the floorplan stages 4 min 27 s, global
placement under 2 min and the early run under 3 min. The sign-off bench
step adds about 50 s.

6 Not done
==========

Setup is far from closure, and the failures sit inside the transforms and
the neighbour store, so more repair in the flow will not close them. Hold
was not repaired, because it waits for the clock tree. Routing congestion
at the channel mouths was not judged, since nothing was routed.
