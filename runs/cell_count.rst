Cell count by unit
==================

Written by ``flow/unit_count.py`` (``make cell-count``) from the first synthesis of the RTL at the SS
corner. The units are the instances of the top module. The count comes from a build that keeps the
module borders as names only, with logic still optimised across them, so that each cell can be
given to its unit. That build has 42014 cells. The flat netlist that the flow lays out
has 42014 cells, and scan flops, clock tree and repair buffers come on top in layout.

==========  ================  =====  =========  ==================
Unit        Module            Cells  Registers          Area (um2)
==========  ================  =====  =========  ==================
u_fma       fma_datapath      21193       1915              2814.2
u_fpr       fpr_copy           5357       2304              1024.1
u_ctl       pipe_control       4763        823               759.5
u_ub        update_buffer      4645       2185               878.1
top         floralarch_fpu     3636          1               447.3
u_ckpt      ckpt_array         1257        138               725.8
u_ports     port_control        650        404               142.2
u_cfg       config_registers    399         89                55.0
u_recovery  recovery_control     89         28                13.9
u_flags     check_flags          25         11                 4.5
==========  ================  =====  =========  ==================
total                         42014       7898              6864.5
==========  ================  =====  =========  ==================

The flat netlist by threshold flavour:

=======  =======  =======
Flavour    Cells    Share
=======  =======  =======
RVT        38134    90.8%
LVT         3872     9.2%
SLVT           0     0.0%
=======  =======  =======
