Run 024: make signoff from clean checkouts
==========================================

``make signoff`` rebuilds every configuration from synthesis to GDS and its hand-off views, and runs
the whole sign-off and the own checks of each, in three streams side by side, each logged in
``build/logs``. Each run below was made in a clean clone of main beside the locked files, with a
build folder of its own, at 8 threads.

Six configurations, commit b38aeef
----------------------------------

The whole ``make signoff`` of releases 1.0 to 1.4 (six configurations) had not been run from a clean
checkout. It ran in a clone of commit b38aeef, from 20:55 to 23:34, 159 minutes, with at most 45.9 GB
of memory in use on the machine, which was running other layouts and sign-offs besides.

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
     - passed
   * - ``floralarch_fpu_1ghz`` (1.2)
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
     - passed (run in the clone after the stream)

The target failed in the stream of releases 1.3 and 1.4 alone: the make process of the ECO's step
was ended 7 minutes into its sign-off by a kill meant for another job, whose pattern matched the
step's command line (it names ``own-checks-1ghz``). The sign-off process itself went on to its end,
and the ECO's own checks were then run in the same clone with ``make
own-checks-1ghz-lp-metal-eco``. No configuration failed a check.

The layouts that the streams rebuilt are those signed off before: the six final DEF files were not
compared byte for byte this time, since the record of each sign-off run was compared instead.

Seven configurations
--------------------

``make signoff`` of the seven configurations, release 1.5 with its release run, ran in a clone of
commit bd1d979 from 00:42, in 105 minutes, with at most 46.0 GB of memory in use (a release run of
release 1.5 in another folder ran beside it for an hour).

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
     - passed
   * - ``floralarch_fpu_1ghz`` (1.2)
     - SIGNOFF PASS, 31 passed
     - passed
   * - ``floralarch_fpu_1ghz_compact`` (1.5), release run
     - SIGNOFF PASS, 30 passed, record 18 of 18
     - passed
   * - ``floralarch_fpu_1ghz_lp`` (1.3)
     - not finished
     - not run
   * - ``floralarch_fpu_1ghz_lp_spares`` (1.4 base)
     - not run
     - not run
   * - ``floralarch_fpu_1ghz_lp_metal_eco`` (1.4 ECO)
     - not run
     - not run

The stream of releases 1.3 and 1.4 rebuilt release 1.3's layout and was then stopped 6 minutes into
its first sign-off run: its three sign-off runs and own checks, one after another, would have ended
about an hour after the time left for them. The final DEF files of releases 1.0, 1.2, 1.3 and 1.5
from this clone are equal byte for byte to those of the layouts signed off (release 1.5's to run
023's). So the seven configurations have not passed one ``make signoff`` together: releases 1.3 and
1.4 passed theirs from the clean clone of b38aeef above, whose flow files for them are the same but
for the guarded additions of release 1.5, and the other four from this one.
