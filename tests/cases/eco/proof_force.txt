# Targets that the ECO script rebuilds from the patched netlist (flow/eco_delta.py --force). The first
# was found different by the register-by-register proof while its values agreed on random inputs. The
# two parity registers are equal in 1.0 and patched logic (the proof passes), but sign-off's check could
# not decide the 1.0 structure against the patched synthesis.
u_cfg.fir_checkers[12]$_SDFF_PP0_:data
u_fma.ck_norm_parity[0]$_DFF_P_:data
u_fma.ck_round_parity[0]$_DFF_P_:data
