# Targets that the register-by-register proof of the ECO netlist found different from the patched
# synthesis while their values agreed on random inputs. The ECO script rebuilds them from the
# patched netlist (flow/eco_delta.py --force).
u_cfg.fir_checkers[12]$_SDFF_PP0_:data
