Own checks
==========

Sign-off judges Floralarch-FPU's function, timing, layout and decks. A few targets are left
to short scripts of our own, which run beside sign-off on the final layout with
``make own-checks``. Each script fails when it cannot run (a missing netlist, DEF, log line
or verdict), and each has been seen to fail on a planted fault in ``tests/cases/``, which
``make own-checks-selftest`` repeats in a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Make target
     - What it measures
     - Limit
   * - ``check-scan-shift``
     - Every scan chain of the netlist, traced and then shifted in the simulator
     - 8 chains hold every flop, every pattern comes out
   * - ``check-four-state``
     - Control outputs of the RTL, from X through reset and a few packets
     - None unknown from the second reset edge on
   * - ``check-slvt``
     - Share of SLVT cells among the placed logic cells
     - At most 32%
   * - ``check-error-to-hold``
     - Paths from the flag registers through ``error_hold``, at SS and FF
     - Positive slack in one cycle, with no exception

The layout defaults to ``build/floralarch_fpu/final.def`` and ``final.v``. Another one is
named with ``OWN_DEF`` and ``OWN_NETLIST``, and an extracted SPEF with ``OWN_SPEF``.

Scan shift
----------

``scripts/scan_chains.py`` follows each chain in the flat netlist from ``scan_in[i]``
through buffers and inverters to a scan flop's SI pin, then from its QN to the next flop,
until it reaches ``scan_out[i]``. It fails on a chain that forks, stops or ends at another
chain's output, and on any flop that no chain reaches. It writes each chain's length and
the number of inversions on it (one for each QN-only flop, one for each inverter).

The testbench ``tb/scan_shift_tb.sv`` then runs the netlist with the kit's cell models and
no timing, with ``scan_en`` high and a 10 ns clock. Each chain gets its own pattern (0011
repeated for 16 bits, then random bits) for its length plus 256 cycles, and every bit that
leaves ``scan_out[i]`` after the chain's length is compared with the bit sent, inverted
once for each inversion. The kit provides models of its RVT cells only, so copies under
the LVT and SLVT names are made in the build folder when the check runs.

The selftest has two netlists of eight two-flop chains. In ``cut_link.v`` the SI of one flop
is tied low, which the tracing finds. In ``gate_held.v`` one chain is clocked through a
clock gate whose test enable is tied low. The tracing passes it and the simulation finds
that the chain does not shift.

Four-state reset
----------------

``tb/four_state_tb.sv`` runs the RTL from X with the behavioural macro and clock-gate
models. ``rst_n`` is low for four cycles, then the bench waits for the readies after the
32-cycle initialization, idles, sends six packets (CFGW, CFGR, FADD, FMUL, FCMP, FPRRD), a
load and a vector result, retires the four update-buffer entries and sends a CKRD. Every
data input is unknown whenever its valid is low. At each falling edge from the second
rising edge with ``rst_n`` low, when the registered reset has acted, the check fails if any
of these outputs is X or Z: the four readies, ``result_valid``, ``status_recovery``,
``status_rollback``, ``status_thread`` and ``checkstop``. It also fails if seven results do
not arrive or ``checkstop`` is set.

The selftest replaces the unit with a small stand-in whose ``status_thread`` comes from a
flop without reset.

SLVT share
----------

``scripts/check_slvt.py`` counts the placed cells of the DEF by the suffix of their master
and prints the share of each threshold flavour. Macros, tap, filler and decap cells are
not counted, which can only raise the SLVT share. The selftest DEF has four SLVT cells
among ten.

Error to hold
-------------

``scripts/error_to_hold.tcl`` times the layout in the place-and-route tool, one session for
each corner, with the functional constraints and the SS or FF libraries. Parasitics are
read from ``OWN_SPEF`` if given, else extracted from a routed DEF, else estimated from
placement, and clocks are propagated when the clock port drives a tree. The check takes
every endpoint in the fan-out of ``error_hold`` and requires one timed path to each, for
setup and for hold. It fails on negative slack, on an endpoint with no timed path (a false
path or disabled arc), and on a path that is a path delay or not captured exactly one
period after launch for setup and at the launch edge for hold (a multicycle path). The
ten worst paths of each check go to ``build/floralarch_fpu/reports/error_to_hold_ss.rpt``
and ``error_to_hold_ff.rpt``, with the worst path of each in full. These reports go with
the hand-off.

The selftest is a netlist of two flag flops, the hold gate and three gated valid flops, with a
40 ps clock, a multicycle path to one valid and a false path to another.

Skew at the port registers is not among these checks, because sign-off's clocks check
measures it at every corner.

Results
-------

``make own-checks`` passed on the final layout (``final.def`` and ``final.v`` after fill) in
32 s with four threads. The error-to-hold reports were extracted from the routed wires of
50,336 nets, with the clock propagated through the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result on the final layout
   * - Scan shift
     - 7,898 flops in chains of 988, 988 and six of 987, with no inverter on a chain. 257 or
       258 bits checked at each output, none wrong
   * - Four-state reset
     - No unknown control output in cycles 2 to 93. The readies rose in cycle 37, and all 7
       results arrived
   * - SLVT share
     - 48,259 logic cells: RVT 86.1%, LVT 13.9%, SLVT 0%
   * - Error to hold
     - All 2,639 endpoints timed, none under an exception. Worst setup slack 156.9 ps at SS
       and 649.7 ps at FF, both at ``u_ckpt.u_ram_t1_s3.u_macro/ce_in``. Worst hold slack
       182.5 ps at SS and 82.1 ps at FF, both at ``u_recovery.alone_busy``

Before the final layout existed, the same checks passed on the stitched netlist and the
detail-placed DEF (SLVT 0% of 45,255 cells, error-to-hold setup slack 136.0 ps at SS with
placement parasitics and an ideal clock). Every selftest refused its case and named each
planted fault, and the five cases took 4 s together.
