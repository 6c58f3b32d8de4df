Cell count by unit
==================

Written by ``flow/unit_count.py`` (``make cell-count``) from the first synthesis of the RTL at the SS
corner. The units are the instances of the top module. The count comes from a build that keeps the
module borders as names only, with logic still optimised across them, so that each cell can be
given to its unit. That build has 40840 cells. The flat netlist that the flow lays out
has 40840 cells, and scan flops, clock tree and repair buffers come on top in layout.

==========  ================  =====  =========  ==================
Unit        Module            Cells  Registers          Area (um2)
==========  ================  =====  =========  ==================
u_fma       fma_datapath      20683       1915              2787.0
u_fpr       fpr_copy           5240       2304              1018.4
u_ctl       pipe_control       4708        823               755.4
u_ub        update_buffer      4283       2009               807.7
top         floralarch_fpu     3543          1               429.4
u_ckpt      ckpt_array         1247        138               725.0
u_ports     port_control        663        404               143.2
u_cfg       config_registers    361         89                52.9
u_recovery  recovery_control     89         28                13.7
u_flags     check_flags          23         11                 4.3
==========  ================  =====  =========  ==================
total                         40840       7722              6736.9
==========  ================  =====  =========  ==================

The flat netlist by threshold flavour:

=======  =======  =======
Flavour    Cells    Share
=======  =======  =======
RVT        37557    92.0%
LVT         3275     8.0%
SLVT           0     0.0%
=======  =======  =======
