007: Release 1.0
================

Release 1.0 is the layout built by the flow of commit be347f8, whose RTL, constraints and
flow are unchanged in commit ebd092c. Later commits change only documents, tests of
the project's own checks and the run records.

.. list-table:: Where each figure comes from
   :header-rows: 1

   * - Figures
     - Run
   * - Setup, hold, electrical limits, power, IR drop, die area, cells, DRC, LVS, coverage,
       mutants, bench figures (issue to result, throughput, error to replay)
     - 005: the recorded whole sign-off of this layout (runs/signoff.csv), ``make signoff``
       from a clean checkout of 83c3220, and the release run below
   * - Hold buffers and hold slack by class (``make hold-classes``), global-route overflow
       (the router's log), decap count and placed cells by origin (the final DEF,
       ``make cell-breakdown``)
     - 005
   * - Error injection at every checker, upsets and escapes, the injections on the routed
       netlist, error to hold at SS, TT and FF, the read-back of the hand-off views
     - 006

``signoff run signoff/floralarch_fpu.toml --release`` in the project folder at commit
ebd092c, with the locked limits compared, on this layout (31 minutes)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 1 (all): rtl/update_buffer.sv:202: bit 3 of '~(entry_thread ^ ...)' inverted
            note: survivor 11 (all): rtl/fma_residue_predict.sv:52 ... shift[0] stuck at 0
            note: survivor 16 (all): rtl/fma_align.sv:38 ... shift_raw[10] stuck at 1
            note: survivor 17 (all): rtl/secded_dec.sv:37: ... syndrome[1] inverted in 'syndrome == COLUMN[bit_index]'
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=42523 die_area_um2=14653 core_area_um2=14020 cell_area_um2=8159.8
             power_mw=46.411 period_ns=1.176 setup_slack_ns=0.078127 hold_slack_ns=0.009149
             timed_endpoints=40429 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS floralarch_fpu: 30 passed; not applicable: frozen, antenna, levels, faults

Without the upset bench, which a release does not count, the rollback-mask mutant of entry 3
and the ECC decoder's compare mutant survive again (26 of 30 over all modules, 86.7%, and 20
of 20 in control logic); the upset bench's ``rollback`` and ``ecc`` runs catch them.

The record cannot be written in a release run (the command answers that CI and releases
compare figures with the record, to be written in a run of its own), so run 005 wrote it and
this run compared with it. At a release the upset bench does not count for coverage and
mutants, and the top-level bench alone met both bars.

``.ci/run`` in a clean clone of commit ebd092c with an empty HOME passed in 12 minutes.

Open at this release, each listed with its reason in the README and the review table: the
escapes of the error-injection campaign, the two single upsets that still checkstop, the
two mutants that change no output, the estimates that rest on the typical-only macro view,
and the DRC deck's 36 of 150 windows.
