# Registers of the cone tool case
new     n_q*
changed c_q*
