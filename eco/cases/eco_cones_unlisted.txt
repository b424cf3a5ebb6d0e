# The new register left out
changed c_q*
