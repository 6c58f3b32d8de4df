# Registers whose parity trees the ECO copies whole from the patched synthesis (flow/eco_delta.py
# --whole-trees). Synthesis of the patched RTL grouped these trees otherwise than the 1.0 layout, and
# sign-off's equivalence check could not match the two groupings.
u_fma.ck_norm_parity[0]
u_fma.ck_round_parity[0]
