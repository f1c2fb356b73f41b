run,date,commit,stage reached,setup WNS,TNS,hold WNS,overflow,DRC count,std-cell area,cells
placed-first,2026-12-22,88b833c,placement,-35.645,-1640.266,-0.696,,,,
placed-constraints,2026-12-22,88b833c+,placement,-3.309,-1920.614,-0.714,,,,
placed-repair,2026-12-22,b434239+,placement,0.236,0.000,0.100,,,1674954,95443
placed-unrepaired,2026-12-23,4698a4e+,placement,-2.809,-1363.536,-0.684,,,1779888,103540
placed,2026-12-23,4698a4e+,placement,0.293,0.000,0.101,,,1753180,102962
placed-7192144,2026-12-23,7192144,placement,0.683,0.000,0.100,,,1763150,100806
