R18: M9 straps in pairs of 2 um
===============================

R17's top failed sign-off's DRC on its supply grid:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7424 s
           fail rule/M9.W.5: 24 of 'Max. width of M9 : 2000nm' at (38.08, 197.64) in hpce, ...

Each of the 24 M9 straps was 6 um wide, a width chosen in R15 for the drop along M9 and never checked by
DRC, since R15 and R16 ran no DRC on the top. M9 takes straps of 2 um at most (M8 likewise). Each strap is
now a pair of 2 um straps, 3 um apart and centred where the 6 um strap stood, so the bumps keep their
positions and a 16 um pad covers both. Two straps a bump rather than three, because three need 8 um and the
last group would cross the core's east edge. The derivation in the specification gives 3.2 mV along M9 in
place of 2.1, and a sum of 6.0 mV (0.95%). The sign-off sources are now 30 points a bump, three across each
strap at five places along the pad.

pdngen kept only the first of two stripe definitions on M9 when they stood 1.2 or 2 um apart, without a
message (24 straps written in place of 48); at 3 um it wrote all 48.

The top was built again from its synthesized netlist against the partition of R17 in a scratch folder, with
the flow of this commit. The flow's figures match R17 within 0.1 ps (final WNS +2.8 ps, hold +12.6 ps), and
the project's own checks give the R17 figures again: insertion delay 547.0 ps (axi_clk 638.9 ps), skew across
partitions 46.7 ps, hold buffers 6.00%, 16 scan hops over 25 um (longest 217.8 um), flat timing setup
-3.4 ps on the line outputs (hold +12.6 ps at FF), and memory BIST, scan shift and four-state reset on the
final netlists pass.

Sign-off's DRC, IR, power and slack checks were started on this layout
(``--only power,ir,drc,slack -D build=...``) and had not ended when this record was written, so DRC and IR
of the R18 grid are not yet measured. No whole sign-off of the top has been run on it.
