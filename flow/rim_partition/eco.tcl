# A second round repairs on the wires that the first round's full route made.
# On R22's partition the first round's estimate of its changed nets gave
# -4.6 ps of setup at SS, and the routed wires -61.2 ps, on the store's
# address path through the hold buffers of the macro pins
# (u_store/g_macro[2].u_sram/hold7702, 153.9 ps into 21.0 fF).
set eco_rounds 2
