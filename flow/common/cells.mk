# cells that neither synthesis nor repair may use: weak and odd sizes, scan
# flops and clock gates (placed only on purpose), and flops without a scan twin
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*
