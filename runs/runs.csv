run,netlist,stage reached,WNS slow (ns),TNS slow (ns),hold WNS fast (ns),overflow,DRC count,cell area (um2),record
01-stand-in-fence,stand-in units,detailed placement,-1.435,-78.33,-2.000,,,711239,01-north-fence.rst
02-stand-in,stand-in units,detailed placement,0.452,0.00,-1.950,,,722801,01-north-fence.rst
03-rtl-tracking-stand-in,RTL with a tracking stand-in,detailed placement,0.025,0.00,-1.962,,,794174,
04-rtl,RTL,detailed placement,-1.259,-1.67,-1.989,,,790057,04-legalization-repair.rst
05-rtl-repaired,RTL,detailed placement,1.000,0.00,-1.989,,,789451,04-legalization-repair.rst
06-rtl-provable,RTL synthesized with -provable,detailed placement,0.984,0.00,-2.010,,,785797,06-provable-synthesis.rst
07-rtl,RTL,detailed placement,0.979,0.00,-1.781,,,802992,
