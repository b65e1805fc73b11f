run,time_utc,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,design_area_um2,slvt_pct,record
solver_p1,2026-12-25 00:33,toa_solver,placed,-0.187,-56.018,,,,102169,16841,0.0,solver_slvt.rst
solver_p2,2026-12-25 00:34,toa_solver,placed,0.023,0.000,,,,89034,14905,16.4,solver_slvt.rst
solver_lvt,2026-12-25 00:41,toa_solver,placed,-0.202,-72.564,,,,87160,14679,0.0,solver_slvt.rst
solver_slvt,2026-12-25 00:41,toa_solver,placed,0.022,0.000,,,,86339,14622,15.9,solver_slvt.rst
solver_p3,2026-12-25 00:36,toa_solver,placed and abstract written,0.035,0.000,,,,87152,14819,16.0,placement.rst
top_p1,2026-12-25 00:27,toa_top,stopped at the constraint check,,,,,,,,,top_presetn.rst
top_p2,2026-12-25 00:38,toa_top,placed,0.059,0.000,,,,5105,28926,0.0,placement.rst
solver_eq,2026-12-25 01:00,toa_solver,placed and proved against synthesis,-0.003,-0.006,,,,85963,14583,15.0,solver_equivalence.rst
solver_route,2026-12-25 02:30,toa_solver,routed and GDS written,-0.079,-1.820,-0.200,1 gcell,0,135061,15090,6.9,solver_route.rst
