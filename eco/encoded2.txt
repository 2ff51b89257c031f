# Cells whose readers ECO 2 takes as changed, one name pattern a line, then the reason
# The cone comparison runs on 256 random words, and the revision bits reach the read data only at
# one register address behind a 16-bit address decode, which random words almost never hit. So
# every register input that reads a revision tie is copied, whatever the comparison says.
u_core.u_csr.gen_revision*  the revision ties, read at REVISION's address only
