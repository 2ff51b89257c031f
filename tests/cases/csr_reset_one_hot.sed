# Bad input for the CSR reset pairs: each RESET bit acts only while it is the only one set
s/= csr_core_reset & ~test_mode;/= csr_core_reset \& ~csr_dco_reset \& ~csr_mon_reset \& ~test_mode;/
s/= csr_dco_reset & ~test_mode;/= csr_dco_reset \& ~csr_core_reset \& ~csr_mon_reset \& ~test_mode;/
s/= csr_mon_reset & ~test_mode;/= csr_mon_reset \& ~csr_core_reset \& ~csr_dco_reset \& ~test_mode;/
