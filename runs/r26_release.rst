r26: release 1.6, CI side by side and the documents
===================================================

Release 1.6 is commit 022da67. It builds no layout. Against release 1.5's
commit 9253a12 it changes documents, run records and ``scripts/ci.sh``,
which ``make signoff`` does not run::

  git diff --stat 9253a12 022da67 -- rtl constraints flow 'design*.json' \
      signoff Makefile tools tests tb tb_a1 model models .ci     (prints nothing)
  git diff --stat 9253a12 022da67 -- scripts                    (scripts/ci.sh only)

The layouts, sign-off figures and hand-off views are therefore those of
release 1.5 (run r25).

CI side by side
---------------

``scripts/ci.sh`` ran its 15 steps one after another. It now runs 25
(the unit benches as a step each) side by side within the machine's cores,
as the verification notes describe. The machine has 15 cores (``nproc``)
and 48,330 MiB of memory (``free -m``). Each run below started from a
fresh clone with an empty ``build/`` and an empty ``HOME`` and ran
``.ci/run``, with no other build running. Wall time is from the clone to the
end of ``.ci/run``. Peak memory is the machine's used memory, sampled every
2 s.

========================== =================== =============== ========== ===========
run                        commit              function steps  wall       peak memory
========================== =================== =============== ========== ===========
steps in a row, old script 03a2aa6             default ``-j``  963 s, cut 6.0 GiB
trial t1                   03a2aa6, new script 4 cores counted 373 s      10.3 GiB
trial t2                   03a2aa6, new script 3 cores counted 352 s      12.2 GiB
first measurement          7c71952             3 cores counted 359 s      12.6 GiB
release 1                  022da67             3 cores counted 358 s      13.6 GiB
release 2                  022da67             3 cores counted 358 s      13.3 GiB
release 3                  022da67             3 cores counted 361 s      15.0 GiB
========================== =================== =============== ========== ===========

CI takes about six minutes: 358, 358 and 361 s in the three runs of the
release commit, each with 25 steps passed. The run in a row took 963 s for
its first 14 steps. Its last step, C0's early sign-off, was cut off when its
folder was removed, and takes 77 to 95 s in the runs side by side, so the
run in a row takes about 17 minutes on this machine when it is otherwise
idle. Trials t1 and t2 ran the new script in a clone of 03a2aa6, and differ
only in the cores counted for the three function steps. The first
measurement was stopped after one run, when a comment in the script changed.

What bounds it. Trial t2 timed each step (``/usr/bin/time`` in the clone's
copy of the script, not committed):

===================== ============== ======= ==========
step                  wall           CPU     mean cores
===================== ============== ======= ==========
``function``          345 s          1,061 s 3.1
``a1-function``       353 s          1,086 s 3.1
``b0-function``       353 s          1,090 s 3.1
``c0-function``       39 s           77 s    2.0
``synthesis``         33 s           48 s    1.4
``placement``         35 s           47 s    1.3
``equivalence``       17 s           28 s    1.6
``early``             92 s           235 s   2.6
``b0-placement``      67 s           93 s    1.4
``b0-early``          89 s           230 s   2.6
``c0-placement``      66 s           91 s    1.4
``c0-early``          90 s           232 s   2.6
the 11 unit benches   4 to 31 s each 371 s   0.9 to 2.9
``model``, ``xcheck`` 3 s, 1 s       4 s     1.0, 0.6
===================== ============== ======= ==========

All steps together take about 78 CPU minutes, 5.2 minutes on 15 cores
with none idle, and the three function runs at ``-j 4`` take 345 to
353 s under full load. Their mutant and coverage checks are the longest
part. The run can only get shorter by giving those runs more cores, which
the other steps then lack, or by dropping checks, which was not done.

A failing step fails CI
-----------------------

A clone of 51f3819, whose script equals the release's but for a comment, had ``tests/faults/b0_right_llr_bit5.patch`` applied to
the decoder and ``flow/b0/settings.tcl`` removed, and ran ``.ci/run`` with
an empty ``HOME``. It ended ``17 passed, 8 failed`` and ``make`` exited 2:

::

  ci: 15 cores, 331 s
    PASS    function                     318 s
    PASS    a1-function                  331 s
    FAIL    b0-placement                  32 s
    FAIL    b0-function                   93 s
    FAIL    c0-placement                  33 s
    NOT RUN b0-early                         (needs b0-placement)
    NOT RUN c0-early                         (needs c0-placement)
    FAIL    c0-function                   37 s
    FAIL    unit-decoder_lineage          13 s
    FAIL    unit-mask_ready               13 s
  ...
  last lines of build/ci/b0-function.log:
  FAIL  bench        15 of 16 items passed, 63 s
          fail run/test=vectors,...,b0_lineage: BENCH FAIL vectors core cycle
          70055: b0_lineage record 8 word 0 is 00470049, expected 00470038
  ...
  ci: b0-placement b0-function c0-placement b0-early c0-early c0-function
      unit-decoder_lineage unit-mask_ready
  17 passed, 8 failed
  make: *** [Makefile:62: ci] Error 1

The fault is one of B0's planted faults, which A0's and A1's benches do
not see, so their function steps passed, as they do in ``make b0-faults``.
C0 reads B0's settings, so its placement failed too. The script also stops
before starting any step when ``make -n units`` lists a line that is not a
unit bench: with ``--fast`` added to one line of the ``units`` rule in a
copy, it printed ``FAIL units: unexpected line in make -n units:
tests/unit/mask_ready/run.sh --fast`` and exited 1.

Figures of the README and the integration notes
-----------------------------------------------

Every figure of the README at 03a2aa6 and of ``doc/integration.rst`` was
checked against the record of the run that it names, or of the run it must
come from: 693 figures (384 and 309). 420 agree, 5 differ and 268 are in
no record.

- Differ, README: global routing's miss "6 to 25 ps" (the records give 1.9
  to 24.5 ps, r15 and r16), a from-scratch global route "40.6 ps" under the
  extraction (40.9 ps, r20), and a tap's miss "within about 20 ps" (up to
  25 ps, r23). These now stand with the records' figures in the
  specification, and the README no longer carries them.
- Differ, integration notes: release 1.0's register clock "140 ps" earlier
  at SS and "80 ps" at FF. The records give 149.0 ps (r08, r11) and 88.7 ps
  (r07, r08), now written as 150 and 89 ps.
- Not in any record: 126 are pin coordinates of the generated notch pin
  tables, and most others come from the specification (port budgets, reset
  lengths, pin pitch), the verification notes (mutant draws) or the design
  review, or are derived from recorded figures. The README's A1 clock means
  (0.1 and 4.2 ps) and spare counts (661 of 672) were in no record and are
  not in the new README.
- A1's setup, hold, drop and power cite r18, whose rows are in
  ``runs/signoff.csv`` but not in its text. A0's spare reach (23.0 um,
  42 groups) is recorded in r12, and the README now cites r12 for it.

The new README takes its figures from those checked, and the CI times from
this run. Not settled here: the specification gives 1,866 cycles for a
512-point candidate where the bench measures 1,867, r18 gives 27 nets
rerouted by its stage and 28 by the sign-off's frozen check, and four
beam pins of the generated pin table sit off the 0.576 um pitch, which only
``make back-check-pin-order`` on a routed DEF can settle. None was run
again here.

Weaknesses
----------

The README's list of 27 weaknesses was moved. Eight were already stated in
full where they belong. The other 19 were completed in the specification's
section on their level, the verification notes, the integration notes, or
the run records r15, r17, r18 and r21, each with the run that measured it,
and with the later run that shows where one no longer holds for a later
form. The README keeps those that bear on integration, sign-off or test,
one line each with a pointer.

Not run here
------------

No layout stage, sign-off run beyond CI's partial ones, equivalence of a
routed netlist, or hand-off view was run, since none of their inputs
changed. ``signoff lock`` passed in the working checkout.
