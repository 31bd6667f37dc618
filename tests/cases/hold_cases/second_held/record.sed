# Seam 2's held record of line 44 one step of dx off the state it started from
9s/^2ffdf0ff304010090$/2ffdf0ff304010091/
