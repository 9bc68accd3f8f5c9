Hold 5: ECO route of the changed nets and their neighbours
==========================================================

The ECO stage routes the whole die again from its guides once its repair has
changed anything, and took 2 h 16 min of Closure 3's 6 h 15 min
``make signoff``. This trial asked whether routing only the changed nets
works once the wires beside the changed cells are taken out as well.
Closure 1 and Closure 2 had routed only the changed nets, and the router
stopped on DRT-1231 at scan pins of untouched flops and kept about 740 M1
and M2 spacing markers from one pass to the next.

Run
---

Commit 6f3166f's ECO on the routed database of run record Hold 4, with 8
threads while the clean build of release 1.1 ran placement and the clock
tree beside it. Its repair added the 13 HB4xp67 cells that Hold 4 found. The
ECO then took out the wires of the 26 changed nets and of every net with a
global-route guide on M1 to M3 within 1 um of a new cell, kept every other
wire, and started the router with at most 16 passes (``5_4_eco.log``):

.. code-block:: text

   ECO: 13 cells added, 0 resized or moved, 0 removed, 26 nets to reroute
     added 13 HB4xp67_ASAP7_75t_R
   ECO: routing 551 nets anew (26 changed, 525 with a guide within 1 um of a changed cell), 525 wires taken out, every other wire kept
   [INFO DRT-0199]   Number of violations = 1247.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     13      0      2      0      1      0
   EOL                  0      8      0      8      0      2      0      0      0      0
   Metal Spacing      243    502      0     15      0      3      0      1      0      0
   Recheck              2     59      0     39      0     12      0      1      0      0
   Short                0     65      4    109      2     28      2      2      0      1
   eolKeepOut           0     66      0     45      0     12      0      0      0      0

Pin access took 7 min 46 s and the first pass 40 min 18 s, with a peak of
32.1 GB, against 36 min 47 s for the first pass of Hold 4's main route from
the guides alone. The first pass counted no marker in its first fifth of
the die and then found them as it went on; 13 new cells cannot account for
1,247 markers, and the 745 M1 and M2 spacing markers match Closure 2's 740.
The second pass was 10% done after 4 min 13 s, as slow as a pass over the
whole die, when the trial was stopped to leave the memory to the clean
build's detailed route.

Decision
--------

Routing the changed nets and their neighbours costs as long as routing the
die from its guides, and leaves the markers that Closure 2 saw, so the ECO
keeps the whole-die route of release 1.0 (specification, Timing closure).
Commit 6f3166f's route of the changed nets is taken out again. Where the
markers come from, whether from the routed wires as the router reads them
back from the database or from its pin access, was not traced.
