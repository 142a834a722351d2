# register inputs that take a spare buffer as a hold delay, from the sign-off of the changed layout
# without one. The change adds the LOG_STOP flop to a leaf of the core clock, which moved the
# register that the port budgets count from by 1.2 ps earlier at SS (u_stage5.g_column[0].column_q[53]
# at 346.7 ps to u_stage2.g_column[7].column_q[27] at 345.5 ps), and this receive register, at +1.1 ps
# on the base, then missed hold by 0.05 ps.
u_stage0.g_column[5].column_q[22] D
