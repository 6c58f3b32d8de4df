Run 025: make signoff of every configuration, two sign-off steps at a time
==========================================================================

``make signoff`` rebuilds every configuration from synthesis to GDS and its hand-off views and runs
the whole sign-off and the own checks of each. Each run below was made in a clean clone of main
beside the locked files, with a build folder of its own, at 8 threads, on a new machine (47 GB, 15
cores) whose tools reuse the results of earlier identical steps, so that every layout took one to
three minutes and all streams reached their sign-off runs together.

Three streams at once, commit 91d2405
-------------------------------------

The seven configurations started at 16:23. All three streams were in their first sign-off run by
16:25, and the memory in use reached 47.3 GB at 16:28. The kernel ended a process of the sign-off
runs of releases 1.2 (after its crossings check) and 1.3 (after its design check), each of which
then stopped with "Killed". The run was stopped at 16:35. Release 1.0's run went on and passed.

Two slots, commit 2db827c
-------------------------

Each sign-off step now holds one of two slots (``scripts/slot.sh``), so that at most two whole
sign-off runs go at once. The run started at 16:38. Releases 1.0 (SIGNOFF PASS, 30 passed) and 1.2
(31 passed) passed with their own checks. Release 1.0's own checks ran outside a slot, and a new
layout of release 1.5, an ECO layout and, by mistake, two sign-off runs of release 1.1 in another
folder (started by a dry run of make, which runs recipe lines that call make) ran beside the two slots
in the same minutes; at 17:06 the
kernel ended a process of release 1.3's sign-off run, which stopped with "Killed". The run was
stopped at 17:22, with releases 1.1, 1.4 base and 1.5 (its first layout) in their sign-off runs. Own
checks now hold a slot too.

Eight configurations, commit 1b34049
------------------------------------

With release 1.0.1 in the second stream, the run started at 18:03 and peaked at 32.3 GB. Release 1.2
passed with its own checks. Release 1.0's sign-off run, the first with the macros scaled, gave
SIGNOFF FAIL with 29 passed and one failed, ``record``: its figures differed from those recorded for
release 1.0 with the 10% derate. Its own checks passed. The run was stopped at 18:27, releases 1.0
and 1.1 were recorded anew with ``signoff run --record`` (SIGNOFF PASS, 29 and 30 passed, run 026),
and the run was started again.

Eight configurations, commit 88f5446
------------------------------------

After the records, ``make signoff`` of the eight configurations ran from 18:48 to 20:04, 76 minutes, with
at most 35.1 GB of memory in use (CI's first minutes ran beside its last step). Every sign-off run
passed; the target failed in one own check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
   * - ``floralarch_fpu`` (1.0)
     - SIGNOFF PASS, 30 passed
     - passed
   * - ``floralarch_fpu_eco`` (1.1)
     - SIGNOFF PASS, 31 passed
     - failed: the hand-off read-back, "FAIL func sdc: setup slack -5.7 ps at
       u_ckpt.uncorrectable_q$_SDFF_PP0_/D", the macro read path at the scaled view on the router's
       extraction (run 026); every other own check passed
   * - ``floralarch_fpu_1ghz`` (1.2)
     - SIGNOFF PASS, 31 passed
     - passed
   * - ``floralarch_fpu_1ghz_compact`` (1.5), release run
     - SIGNOFF PASS, 30 passed
     - passed
   * - ``floralarch_fpu_reset_eco`` (1.0.1)
     - SIGNOFF PASS, 31 passed
     - passed
   * - ``floralarch_fpu_1ghz_lp`` (1.3)
     - SIGNOFF PASS, 31 passed
     - passed
   * - ``floralarch_fpu_1ghz_lp_spares`` (1.4 base)
     - SIGNOFF PASS, 30 passed
     - passed
   * - ``floralarch_fpu_1ghz_lp_metal_eco`` (1.4 ECO)
     - SIGNOFF PASS, 31 passed
     - passed

The final DEF files of releases 1.0, 1.1, 1.5 and 1.0.1 equal byte for byte those of the runs signed
off in run 026. Release 1.0's own checks hold no hand-off read-back; run by hand, ``make
handoff-read-back`` fails it the same way, at -0.2 ps. Both are the listed miss of the scaled macro
view on the layouts of releases 1.0 and 1.1.

CI
--

``.ci/run`` passed in a clean clone of commit d8cd3f4, with an empty HOME, in 673 s (``ci 673 s``),
release 1.0.1's sign-off of sources, bench, mutants and coverage and the repairs' tests on the RTL of
releases 1.0 and 1.4 included. The last own checks of the run above went on beside its first minutes.
