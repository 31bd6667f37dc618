# The DEF cut short in the middle of NETS, as a write that ran out of disk leaves it
1500000q
