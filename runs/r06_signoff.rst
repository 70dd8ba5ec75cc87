r06: first whole sign-off run
=============================

The routed 46% base of r05 (layout at commit 3f028dc, the same database)
was judged by the whole sign-off run, ``signoff run
signoff/amagasaki_scr.toml``, in both modes. It took 26 minutes. The verdict
is SIGNOFF FAIL with 24 checks passed, among them slack at every corner and
mode (setup +55.1 ps, hold +12.6 ps), electrical, clocks, DRC, LVS, the gate
simulations of the synthesized and final netlists, equivalence, power and
mutants.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  grid         7 of 7 items passed, 48 s
   FAIL  structure    5 of 6 items passed, 63 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        39 of 39 items passed, 287 s
   PASS  corners      11 of 11 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 306 s
   FAIL  crossings    2 of 3 items passed, 344 s
           fail reset/rst_n: rst_n reaches u_beam_sched.u_schedule_ram.u_macro.we_in, which is no flip-flop, rst_n reaches u_scl_decoder.u_mask.u_mem.u_macro.ce_in, which is no flip-flop, rst_n reaches u
   PASS  bench        15 of 15 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  power        4 of 4 items passed, 682 s
   FAIL  ir           0 of 2 items passed, 874 s
           fail drop/VDD: 2.7136 % (at most 2), 19 mV at u_scl_decoder.g_path[6].u_mem.u_macro (241.028, 16.944)
           fail drop/VSS: 4.1781 % (at most 2), 29.2 mV at u_beam_sched.u_schedule_ram.u_macro (262.253, 80.976)
   PASS  coverage     3 of 3 items passed, 892 s
   PASS  exceptions   3 of 3 items passed, 1264 s
   PASS  constrained  19 of 19 items passed, 1264 s
   PASS  clocks       16 of 16 items passed, 1264 s
   PASS  sdc          23 of 23 items passed, 1265 s
   FAIL  routing      4 of 5 items passed, 1297 s
           fail rules/Metal_Spacing/M4: 2 in /var/cache/amagasaki-scr/build/signoff/full/routing/violations.txt: inst:u_dci_extract.g_bank[0].u_traceback_ram.u_macro and u_dci_extract._01685_ at 115.228 
   PASS  macros       23 of 23 items passed, 1322 s
   PASS  gatesim      22 of 22 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL amagasaki_scr (not signed off): 24 passed; failed: structure, crossings, routing, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Misses and what follows
-----------------------

- structure: the response bits ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are
  constant because the slave answers only OKAY or SLVERR. They are now
  listed under ``[[allow]]`` with that reason.
- crossings: synthesis built the test-mode bypass of the core reset
  synchronizer as an OA222 with a consensus term (``rst_n`` or the clocked
  stage), so ``rst_n`` reaches the core logic structurally, although
  ``test_mode`` at 0 blocks it. The bypass is to be built from a kit
  multiplexer cell inside ``scr_reset_sync``.
- routing: two M4 spacing faults where the traceback memories meet end to
  end, the same two that the router reported in r05.
- ir: 2.71% on VDD at path memory 6 and 4.18% on VSS at the schedule memory,
  both in the south-east corner, which reaches the M9 pins only through the
  M5 straps between its macros. A denser upper mesh there is the next
  change.
- record: ``runs/signoff.csv`` did not exist yet. The next whole run is made
  with ``--record``.

Each open miss stands in ``signoff/pending``. The timing ECO was not run on
this base.
