Top, detailed route: partition pins off track
=============================================


Stage reached: 5_2_route (failed, DRT-0073: 1,156 partition pins without access point). The
corridor widened the die, which moved the partition columns off the track grid, and
``place_macro -exact`` kept them there. Fix: ``place_macro`` without ``-exact``, which puts block pins
on tracks. After: 0 router violations.
