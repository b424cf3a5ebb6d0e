# An unchanged register listed as changed
new     n_q*
changed c_q* b_q*
