Runs
====

One row per run that decided something. Setup slack (WNS) is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
hold at the fast corner, in ps; TNS is over all modes. Cells and area are the
placed standard cells of the routed layout, or the synthesized ones where the
run reached no layout. Hold buffers are those of the hold repair in the
routed layout.

===  =======  ======================  ========  ========  =========  ===  =====  ========  ====  ===========  ===========  ============
Run  Commit   Stage reached           FULL WNS  HALF WNS  SHIFT WNS  TNS  Hold   Overflow  DRC   Cells        Area (um2)   Hold buffers
===  =======  ======================  ========  ========  =========  ===  =====  ========  ====  ===========  ===========  ============
r01  da10cbe  synthesis               n/a       n/a       n/a        n/a  n/a    n/a       n/a   81,420 syn.  see record   n/a
r02  da10cbe  trial clock tree        +38.7     n/a       n/a        0    -47.0  none      n/a   n/a          15,406 syn.  n/a
r03  c8a73c6  routed, GDS             +81.9     +386.3    +386.3     0    +3.9   none      0     n/a          13,501 syn.  12,127
r04  3efa015  whole sign-off          pass      pass      pass       0    pass   none      pass  n/a          13,501 syn.  12,127
r05  9c95520  partial sign-off        n/a       n/a       n/a        n/a  n/a    none      n/a   n/a          n/a          n/a
r06  464f7dc  routed, chains by leaf  +67.3     +358.5    +387.2     0    +2.9   none      0     n/a          n/a          4,352
r06  6ae94c7  routed, hold at route   +42.3     +352.2    +386.7     0    +2.0   none      0     n/a          n/a          2,960
r07  3972765  whole sign-off, PASS    +57.8     +355.4    +388.6     0    +2.1   none      0     82,498       14,623       2,960
r08  8d73367  release run, PASS       +57.8     +355.4    +388.6     0    +2.1   none      0     82,498       14,623       2,960
r09  9850f96  sign-off, clocks error  +8.1      +329.0    +388.4     0    +2.5   none      0     83,411       14,860       4,412
r09  ff22341  release run, PASS       +8.1      +329.0    +388.4     0    +2.5   none      0     83,411       14,860       4,412
r09  110ad5d  whole sign-off, PASS    +8.1      +329.0    +388.4     0    +2.5   none      0     83,411       14,860       4,412
r09  110ad5d  release run, PASS       +8.1      +329.0    +388.4     0    +2.5   none      0     83,411       14,860       4,412
r09  b961dd0  release run, PASS       +8.1      +329.0    +388.4     0    +2.5   none      0     83,411       14,860       4,412
r10  ebfcbce  ECO, sign-off, 3 fail   +8.1      +329.0    +388.4     0    +2.8   none      fail  83,920       14,927       4,423
r10  c3a715a  ECO, recording, PASS    +8.1      +329.0    +388.4     0    +2.8   none      0     83,920       14,927       4,423
r10  9f54626  ECO, release run, PASS  +8.1      +329.0    +388.4     0    +2.8   none      0     83,920       14,927       4,423
r11  0e5cd08  routed, slack 3 fail    -11.3     n/a       n/a        n/a  -0.6   none      n/a   n/a          n/a          see record
r11  85ee196  routed, slack pass      +4.7      n/a       n/a        0    +2.3   none      n/a   n/a          n/a          see record
r11  ea54a89  routed, slack 1 fail    +10.9     n/a       n/a        n/a  -0.7   none      n/a   n/a          n/a          see record
r11  434e251  recording, goals fail   +0.8      +324.9    +389.9     0    +4.3   none      0     81,595       15,149       7,609
r11  4a9114d  routed, slack pass      +5.7      +329.4    +388.3     0    +0.2   none      n/a   n/a          n/a          see record
r11  fa02ab2  recording, PASS         +5.7      +329.4    +388.3     0    +2.8   none      0     81,258       15,104       7,527
r11  09f53c8  release run, PASS       +5.7      +329.4    +388.3     0    +2.8   none      0     81,258       15,104       7,527
r12  e1e4454  routed, slack pass      +2.8      +319.0    +389.6     0    +5.7   none      n/a   n/a          n/a          see record
r12  3f92f9a  recording, PASS         +2.8      +319.0    +389.6     0    +5.7   none      0     81,893       15,148       7,953
r13  1c4ea67  routed, clocks fail     +5.6      +327.6    +387.8     0    +1.9   none      n/a   n/a          n/a          see record
r13  beb9dd3  recording, PASS         +3.2      +322.8    +388.2     0    +5.8   none      0     82,260       15,201       7,767
===  =======  ======================  ========  ========  =========  ===  =====  ========  ====  ===========  ===========  ============

The DRC column gives router violations for r03 and r06 and the sign-off DRC
check for r04, r07 to r10 and r11's recording and release runs. r09 ran against the limits that time the east
port from the clock pins; its first recording run (``9850f96``) stopped in
the clocks check on the offset list's names, with every other check passed,
and the recording run on ``110ad5d`` passed, on the same layout. Slack of
r06 is the flow's own report on the final database; that of r04 and r07 to
r10 is the sign-off command's. r04 and r07 to r10 passed all 66 slack items
in every mode and corner. r05 reran only the IR, structure, crossings and
electrical checks. r10 is release 1.2, the idle flush as an ECO on release
1.1's routed database: its cells are those of the ECO's final layout (649
added, 140 removed), its hold buffers release 1.1's 4,412 and the ECO
repair's 11. Its first whole run (``ebfcbce``, the release 1.1 bench) failed
DRC and LVS on a stale GDS, which passed once the GDS was rebuilt, and the
record check, which had no row yet. Its release run on ``9f54626``, which
holds the recording run's csv rows, passed with every own check on the same
two layouts.

r11 is release 2.0, built again from the RTL with spare cells. Its hold
buffers are counted by the hold-buffer report, which takes every buffer and
delay cell added after synthesis outside the clock network (7,609 on
``434e251``, 52 of them spares), where earlier rows count those that the
hold repair named. Its first three rows are development layouts timed by
``--only`` runs of the sign-off command: the new RTL on release 1.2's flow
(east output setup -11.3 ps), the finer east branch delay (every slack item
passed), and the tree without a skew bound with the spares in place (one
east input 0.7 ps short of hold in HALF). The recording run on ``434e251``
passed 27 checks and failed the die-area goal, because the floorplan sized
the outline again from the new netlist; ``12cd6db`` and ``4a9114d`` freeze
the outline and the scan pins at release 1.2's. The row of ``4a9114d`` is a
development build of the frozen outline, timed by an ``--only`` run. The
recording run on ``fa02ab2``, whose SHIFT hold round gives the registers
captured from another tree a larger hold uncertainty, passed every check,
and its rows in ``runs/signoff.csv`` are committed in ``09f53c8``, whose
release run passed on the same layout; ``09f53c8`` is release 2.0. The
sign-off command's verdict lines of these runs are in
``runs/r11_signoff_excerpts.txt``.

r12 mends three defects of release 2.0's RTL and a fourth found with them,
and builds the layout again with release 2.0's flow. Its first row is the
development build of the final RTL, timed by an ``--only`` run of the
sign-off command; the recording run on a clean checkout of ``3f92f9a``
built the same final DEF byte for byte and passed every check. Its hold
buffers are counted by the hold-buffer report, as in r11. The verdict lines
are in ``runs/r12_signoff_excerpts.txt``.

r13 mends two defects of the RTL of r12. Its first row is the development
build of the new RTL with r12's flow, timed by an ``--only`` run of the
sign-off command, whose slack passed but whose own clock report read the
core skew at 81.5 ps. Two more development layouts, with the east branch's
skew target at 76 and 74 ps, are compared in the record. The recording run
on a clean checkout of ``beb9dd3`` built the same final DEF as the 74 ps
layout, byte for byte, and passed every check; its DRC column is the sign-off
DRC check. The verdict lines are in ``runs/r13_signoff_excerpts.txt``.
