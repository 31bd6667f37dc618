# Seam 2's gain-only record of line 44 with the displacement held, as a full hold would report it
9s/^2ffef10e3fffc0645$/2ffef10e3fffc0639/
