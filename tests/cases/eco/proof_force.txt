# Targets that the ECO script rebuilds from the patched netlist (flow/eco_delta.py --force). The first
# was found different by the register-by-register proof while its values agreed on random inputs. The
# two parity registers are equal in 1.0 and patched logic, and their trees are copied whole
# (whole_trees.txt), so that sign-off's equivalence check can match them to the patched synthesis.
u_cfg.fir_checkers[12]$_SDFF_PP0_:data
u_fma.ck_norm_parity[0]$_DFF_P_:data
u_fma.ck_round_parity[0]$_DFF_P_:data
