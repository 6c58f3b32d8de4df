Run 028: make signoff with the injection mend
=============================================

``make signoff`` ran in a clean clone of commit 6999d13 beside the locked files, with a build folder
of its own, at 8 threads, from 23:26 to 00:49, 83 minutes, with at most 36.5 GB of memory in use.
Release 1.0.1's stream now builds the reset edit on release 1.0's layout and then the injection edit
on it. Release 1.1's own checks read ``signoff/pending``, which lists its hand-off read-back.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Sign-off
     - Own checks
   * - 1.0
     - ``floralarch_fpu``
     - SIGNOFF PASS, 30 passed
     - passed
   * - 1.1
     - ``floralarch_fpu_eco``
     - SIGNOFF PASS, 31 passed
     - passed but for the open ``eco-handoff-read-back``
   * - 1.2
     - ``floralarch_fpu_1ghz``
     - SIGNOFF PASS, 31 passed
     - passed
   * - 1.3
     - ``floralarch_fpu_1ghz_lp``
     - SIGNOFF PASS, 31 passed
     - passed
   * - 1.4 base
     - ``floralarch_fpu_1ghz_lp_spares``
     - SIGNOFF PASS, 30 passed
     - passed
   * - 1.4 ECO
     - ``floralarch_fpu_1ghz_lp_metal_eco``
     - SIGNOFF PASS, 31 passed
     - passed
   * - 1.5
     - ``floralarch_fpu_1ghz_compact``
     - SIGNOFF PASS, 30 passed (release run, record 18 of 18)
     - passed
   * - 1.0.1
     - ``floralarch_fpu_reset_eco``
     - SIGNOFF PASS, 31 passed
     - passed

The target ended:

.. code-block:: text

   make signoff: 83 min, at most 36465 MB of memory in use
   make signoff: OPEN, own check open: eco-handoff-read-back, listed in signoff/pending

Every sign-off run passed, and every own check but release 1.1's hand-off read-back, whose functional
SDC with the scaled macro view has -5.7 ps of setup at SS on the router's extraction (run 026). The
final DEFs of releases 1.0, 1.1, 1.5 and 1.0.1, and of release 1.0.1's reset edit, equal those
signed off in run 027 byte for byte. Release 1.0's own hand-off read-back, which its own checks do not
hold, was not run; it failed by 0.2 ps in run 025.
