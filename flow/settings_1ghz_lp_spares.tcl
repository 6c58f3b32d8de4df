# SETTINGS OF THE SPARE-CELL BASE OF RELEASE 1.4
# The low-power build's settings, with the spare cells that its routed layout takes before fill.
source [file join [file dirname [info script]] settings_1ghz_lp.tcl]

# SPARE GROUPS
# Every group holds these LVT gates, with counts, and one RVT tie cell that holds all their inputs low. Every
# second control group also holds an LVT scan flop. The AND-OR cells are doubled because a change per entry of
# the update buffer takes one such term for each of its 12 entries.
set spare_prefix spare_
set spare_hold_prefix base_hold_
set spare_base_prefix base_
set spare_flavour _ASAP7_75t_L
set spare_tie_flavour _ASAP7_75t_R
set spare_gates {NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AO21x1 2 AO31x2 2 AOI22x1 1 XOR2x1 1 INVx2 1 BUFx4f 1}
set spare_tie TIELOx1
set spare_flop SDFHx1
set spare_flop_every 2                    ;# control groups per spare flop

# CLOCK OF THE SPARE FLOPS
# The spare flops near a branch of the free-running tree, a net that drives leaf buffers alone, are clocked
# by a drive buffer beside the branch's driver, and the drive buffers below one net share one tap on it. Their
# clock so passes as many buffers as their neighbours' does, and each tapped net gains one small input. A leaf
# buffer drives 6 or 7 sinks on 4 to 5 fF, and a branch buffer 4 to 6 leaf buffers, so a spare taken from a
# leaf moved its sinks by 2 to 5 ps, and one taken from a branch by 2 to 4 ps. The tap has the input of a BUFx2.
set spare_clock_tap BUFx4_ASAP7_75t_L
set spare_clock_buffer BUFx4f_ASAP7_75t_L
set spare_clock_prefix base_clock_
set spare_branch_flops 4                  ;# spare flops on one branch's drive buffer
set spare_branch_slew 50                  ;# ps at SS, the most that a tapped net may have before
set spare_link_choices 48                 ;# chain flops of its chain that a spare flop may go ahead of
set spare_link_weight 0.5                 ;# ps of clock mismatch that one um of scan link is worth
set spare_hold_margin 8                   ;# ps, release 1.3's worst hold at FF, so that no new link ends below it

# RELEASE 1.3 CLOCK
# Bounds at SS on every clock pin of release 1.3 against its own figures before the spares
set spare_clock_shift 2.0                 ;# ps of clock arrival, either way
set spare_clock_slew_rise 5.0             ;# ps of added clock transition
set spare_clock_slew 70.0                 ;# ps of clock transition, at any clock pin

# CONTROL REGIONS
# The bounding box of each unit's registers, by name prefix. The data fields of the update buffer and the
# restore data of the checkpoint unit are left out, since they are wide registers that span the block.
set spare_control_units {u_ub. u_ports. u_ctl. u_recovery. u_flags. u_cfg. u_ckpt.}
set spare_data_registers {u_ub.g_entry[*].entry_data_q* u_ub.g_entry[*].entry_parity_q* u_ckpt.restore_t*}

# GRID
# Pitches of 10 and 20 um gave 1,415 spare cells (2.5% of the placed cells), 13 and 26 um gave 817 but left
# 578 control registers farther than 8 um from a group. 12 and 24 um give 1,031 (1.8%).
set spare_control_pitch 12                ;# um
set spare_datapath_pitch 24               ;# um
set spare_reach 3.0                       ;# um from its grid point that every cell of a group must stand
set spare_register_reach 8.0              ;# um from a control register to the nearest group, the aim

# LEAKAGE
# Release 1.3's leakage and its bound, from its sign-off power report, for the spares' share in the report
set spare_leakage_before 1.080            ;# mW
set spare_leakage_bound 1.094             ;# mW
