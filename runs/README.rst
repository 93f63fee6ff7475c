Runs
====

Each row is one run of the flow on the full design. Timing is the functional mode at the slow
corner (1.08 V, 125 C) with 5% early and late derates and the specification's uncertainties.
Before the clock tree, clocks are ideal, so hold figures show what hold repair must still do.
Overflow and DRC count are given once the design is routed. Area is the placed cell area with
the fourteen memories (973,508 um2). Runs that decided something have a record of their own.

========  ==========  ==============  =============  ========  ========  ========  ========  ===  ============
Run       Date        Commit          Stage reached  WNS ns    TNS ns    Hold ns   Overflow  DRC  Area um2
========  ==========  ==============  =============  ========  ========  ========  ========  ===  ============
place-1   2026-12-22  before 25067e4  placement      -0.13     -0.19     -0.47     not run   n/a  not recorded
place-2   2026-12-22  before 25067e4  placement      -0.71     -3.58     -0.45     not run   n/a  not recorded
place-3   2026-12-22  25067e4         placement      0.00      0.00      -0.45     not run   n/a  not recorded
place-4   2026-12-22  831a265         placement      0.00      0.00      -0.45     not run   n/a  1,513,649
place-5   2026-12-22  52d443b         placement      0.00      0.00      -0.44     not run   n/a  1,570,351
route-1   2026-12-22  before 283a6e4  routed         -0.02     -0.03     0.07      4,192     0    not recorded
route-2   2026-12-22  before 29c69a3  routed         0.20      0.00      0.07      16        0    not recorded
route-3   2026-12-22  before 29c69a3  routed         0.15      0.00      0.07      not read  0    not recorded
route-4   2026-12-22  29c69a3         routed         0.62      0.00      0.10      0         0    1,644,478
route-5   2026-12-22  9829791         GDS            0.62      0.00      0.10      0         0    1,644,478
sign-1    2026-12-22  9829791         sign-off       0.92      0.00      0.09      0         0    1,644,478
route-6   2026-12-22  1ab982c         GDS            0.32      0.00      0.10      0         0    1,641,254
sign-2    2026-12-22  1ab982c         sign-off       0.51      0.00      0.08      0         0    1,641,254
route-7   2026-12-22  a7cd7f1         GDS            0.31      0.00      0.10      0         5    1,641,475
sign-3    2026-12-22  a7cd7f1         sign-off       0.52      0.00      0.09      0         5    1,641,475
route-8   2026-12-22  90b1b62         GDS            0.31      0.00      0.10      0         0    1,641,475
sign-4    2026-12-22  90b1b62         sign-off       0.52      0.00      0.09      0         0    1,641,475
sign-5    2026-12-23  de53082         sign-off       0.52      0.00      0.09      0         0    1,641,475
b1-1      2026-12-23  before a13377e  routed         -1.78     -18.95    0.10      not read  0    1,641,475
b1-2      2026-12-23  a13377e         GDS            -1.71     -17.04    0.10      not read  0    1,641,475
b1-s1     2026-12-23  d34a89c         sign-off       -1.97     -19.05    0.09      not read  0    1,641,475
b1-s2     2026-12-23  2b325aa         sign-off       -1.97     -19.05    0.09      not read  0    1,641,475
place-6   2026-12-23  11c2789         placement      0.00      0.00      -0.44     not run   n/a  1,575,996
route-9   2026-12-23  3c0443f         GDS            0.34      0.00      0.10      2         0    1,645,961
sign-6    2026-12-23  3c0443f         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-3      2026-12-23  before b39db22  routed         not read  not read  not read  not read  0    1,645,961
b1-4      2026-12-23  before b39db22  GDS            0.06      0.00      0.10      not read  0    1,645,961
b1-5      2026-12-23  b39db22         GDS            0.06      0.00      0.10      not read  0    1,645,961
b1-s3     2026-12-23  b39db22         sign-off       0.32      0.00      0.11      0         0    1,645,961
sign-7    2026-12-23  b39db22         sign-off       0.32      0.00      0.11      0         0    1,645,961
sign-8    2026-12-23  6613db9         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-s4     2026-12-23  6613db9         sign-off       0.32      0.00      0.11      0         0    1,645,961
c0-1      2026-12-23  08d2f21         GDS            0.17      0.00      0.09      112       0    1,641,428
c0-s0     2026-12-23  08d2f21         sign-off       0.32      0.00      0.10      0         0    1,641,428
c0-2      2026-12-23  a1707ed         GDS            0.40      0.00      0.10      0         0    1,642,704
c0-s1     2026-12-23  a1707ed         sign-off       0.65      0.00      0.09      0         0    1,642,704
c0-s2     2026-12-23  1975c93         sign-off       0.65      0.00      0.09      0         0    1,642,704
sign-9    2026-12-23  46df89d         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-s5     2026-12-23  46df89d         sign-off       0.32      0.00      0.11      0         0    1,645,961
c0-s3     2026-12-23  46df89d         sign-off       0.65      0.00      0.09      0         0    1,642,704
c0-150    2026-12-23  35c06c1         timing only    0.04      0.00      0.09      not run   n/a  1,642,704
sign-10   2026-12-23  eb0f3b7         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-s6     2026-12-23  eb0f3b7         sign-off       0.32      0.00      0.11      0         0    1,645,961
c0-s4     2026-12-23  eb0f3b7         sign-off       0.65      0.00      0.09      0         0    1,642,704
d0-t1     2026-12-23  a50a95c         global route   0.26      0.00      0.10      10        n/a  1,648,481
d0-t2     2026-12-24  0c06953         global route   0.18      0.00      0.09      7         n/a  1,648,673
d0-r1     2026-12-24  0c06953         GDS            0.01      0.00      0.09      7         0    not recorded
d0-s1     2026-12-24  6fcade7         sign-off       0.19      0.00      0.10      0         0    1,651,645
d0-r2     2026-12-24  before 7ffbb92  clock tree     not read  not read  not read  not run   n/a  not recorded
d0-r3     2026-12-24  before 7ffbb92  GDS            not read  not read  not read  not read  0    not recorded
d0-r4     2026-12-24  before 7ffbb92  GDS            not read  not read  not read  not read  0    not recorded
d0-r5     2026-12-24  before 7ffbb92  GDS            not read  not read  not read  not read  0    not recorded
d0-r6     2026-12-24  7ffbb92         GDS            0.00      0.00      0.03      1         0    not recorded
d0-s2     2026-12-24  7ffbb92         sign-off       -0.08     -0.08     not read  0         0    not recorded
d0-r7     2026-12-24  46c576d         GDS            0.10      0.00      0.03      1         0    not recorded
d0-s3     2026-12-24  46c576d         sign-off       -0.05     -0.05     0.07      0         0    not recorded
d0-r8     2026-12-24  4728860         GDS            0.11      0.00      0.03      1         0    not recorded
d0-s4     2026-12-24  4728860         sign-off       0.24      0.00      0.06      0         0    1,655,650
sign-11   2026-12-24  02ce9a3         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-s7     2026-12-24  02ce9a3         sign-off       0.32      0.00      0.11      0         0    1,645,961
c0-s5     2026-12-24  02ce9a3         sign-off       0.65      0.00      0.09      0         0    1,642,704
d0-s5     2026-12-24  02ce9a3         sign-off       0.24      0.00      0.06      0         0    1,655,650
xt-1      2026-12-24  740481e         timing only    0.24      0.00      not run   not run   n/a  not recorded
ct-1      2026-12-24  02ec41c         counts only    not run   not run   not run   not run   n/a  not recorded
xt-2      2026-12-24  02ec41c         timing only    not run   not run   not run   not run   n/a  not recorded
ct-2      2026-12-24  d2b1271         placement      not read  not read  not read  not run   n/a  not recorded
c0-3      2026-12-24  0976a19         routed         0.33      0.00      0.06      0         0    not recorded
d0-r9     2026-12-24  0976a19         global route   -0.47     -0.64     -0.01     0         n/a  not recorded
c0-4      2026-12-24  e34c35e         GDS            0.47      0.00      0.08      0         0    1,648,790
c0-s6     2026-12-24  e34c35e         sign-off       0.59      0.00      0.08      0         0    1,648,790
c0-s7     2026-12-24  e34c35e         sign-off       0.59      0.00      0.08      0         0    1,648,790
d0-r10    2026-12-24  e34c35e         GDS            0.15      0.00      0.05      0         0    not recorded
d0-s6     2026-12-24  e34c35e         sign-off       0.28      0.00      0.07      0         0    not recorded
d0-r11    2026-12-24  before ed3c70b  clock tree     not read  not read  not read  not run   n/a  not recorded
d0-r12    2026-12-24  ed3c70b         GDS            0.08      0.00      0.01      0         0    1,653,033
d0-s7     2026-12-24  ed3c70b         sign-off       0.15      0.00      0.07      0         0    1,653,033
d0-s8     2026-12-24  ed3c70b         sign-off       0.15      0.00      0.07      0         0    1,653,033
id-1      2026-12-24  ed3c70b         GDS            not read  not read  not read  not read  0    1,645,961
sign-12   2026-12-24  d8cadf9         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-s8     2026-12-24  d8cadf9         sign-off       0.32      0.00      0.11      0         0    1,645,961
c0-s8     2026-12-24  d8cadf9         sign-off       0.59      0.00      0.08      0         0    1,648,790
d0-s9     2026-12-24  d8cadf9         sign-off       0.15      0.00      0.07      0         0    1,653,033
xt-3      2026-12-24  d8cadf9         timing only    0.15      0.00      not run   not run   n/a  not recorded
ce-1      2026-12-24  3b9fd9e         counts only    not run   not run   not run   not run   n/a  not recorded
rc-1      2026-12-24  1075c1a         parasitics     not run   not run   not run   not run   n/a  not recorded
xt-4      2026-12-24  1075c1a         timing only    not run   not run   not run   not run   n/a  not recorded
se-1      2026-12-24  f26f08a         GDS            0.19      0.00      0.07      not read       1,636,885
se-2      2026-12-24  40a75c0         GDS            0.44      0.00      0.07      not read  0    1,635,272
h1        2026-12-24  50cdda3         GDS            -0.00     not read  0.04      not read       1,649,325
h2        2026-12-24  3d7c8db         GDS            0.12      0.00      0.05      not read       1,652,036
h3        2026-12-24  before c75f133  GDS            0.42      0.00      0.08      not read       1,649,289
h4        2026-12-24  c75f133         GDS            0.42      0.00      0.08      not read  0    1,647,637
h5        2026-12-24  f5c44d0         GDS            0.12      0.00      0.05      not read  0    1,650,775
c0-a1     2026-12-24  57cdea2         GDS            not kept  not kept  not kept  not read       1,648,474
d0-a1     2026-12-24  57cdea2         GDS            not kept  not kept  not kept  not read       1,650,865
c0-a2     2026-12-24  5d04dea         GDS            0.50      0.00      0.09      not read       1,639,260
d0-a2     2026-12-24  5d04dea         GDS            0.27      0.00      0.07      not read       1,644,896
c0-a3     2026-12-24  before a21773e  GDS            not kept  not kept  not kept  not read       1,638,319
d0-a3     2026-12-24  before a21773e  GDS            not kept  not kept  not kept  not read       1,646,095
d0-a3b    2026-12-24  before a21773e  GDS            not kept  not kept  not kept  not read       1,644,415
c0-pk1    2026-12-24  before a21773e  placement      0.32      not read  not read  not run   n/a  not recorded
c0-rp1    2026-12-24  before a21773e  timing only    0.10      0.00      0.06      not run   n/a  not recorded
c0-a4     2026-12-24  before a21773e  GDS            not kept  not kept  not kept  not read       1,642,833
d0-a4     2026-12-24  before a21773e  GDS            not kept  not kept  not kept  not read       1,645,928
c0-a5     2026-12-24  a21773e         GDS            0.27      0.00      0.09      1         0    1,639,260
d0-a5     2026-12-24  a21773e         GDS            0.26      0.00      0.08      not read       1,644,896
id-2      2026-12-24  a21773e         GDS            not read  not read  not read  not read  0    not recorded
d0-a6     2026-12-24  a28c685         GDS            0.26      0.00      0.08      328       0    1,644,958
c0-s9     2026-12-24  a28c685         sign-off       0.50      0.00      0.09      0         0    1,639,260
d0-s10    2026-12-24  a28c685         sign-off       0.27      0.00      0.07      0         0    1,644,958
c0-a7     2026-12-24  not committed   GDS            0.27      0.00      0.09      not read       not recorded
c0-a8     2026-12-24  00019fc         GDS            0.27      0.00      0.09      1         0    1,639,260
c0-a9     2026-12-24  4b143a8         GDS            0.23      0.00      0.09      not read       1,640,175
d0-a9     2026-12-24  4b143a8         GDS            0.26      0.00      -0.03     not read       1,645,199
d0-a10    2026-12-24  before 25e21cb  GDS            0.26      0.00      0.08      not read  0    not recorded
d0-a11    2026-12-24  25e21cb         GDS            0.26      0.00      0.08      232       0    1,645,208
c0-a11    2026-12-24  25e21cb         GDS            0.23      0.00      0.09      not read  0    1,640,175
c0-f1     2026-12-24  62cd1be         GDS            0.41      0.00      0.09      1         0    1,637,290
c0-s10    2026-12-24  62cd1be         sign-off       0.45      0.00      0.09      0         0    1,637,290
d0-s11    2026-12-24  62cd1be         sign-off       0.27      0.00      0.08      0         0    1,645,208
rel15-1   2026-12-24  62cd1be         sign-off       0.27      0.00      0.08      0         0    not recorded
sign-13   2026-12-24  e8e3f39         sign-off       0.32      0.00      0.11      0         0    1,645,961
b1-s9     2026-12-24  e8e3f39         sign-off       0.32      0.00      0.11      0         0    1,645,961
c0-s11    2026-12-25  e8e3f39         sign-off       0.45      0.00      0.09      0         0    1,637,290
d0-s12    2026-12-25  e8e3f39         sign-off       0.27      0.00      0.08      0         0    1,645,208
xt-5      2026-12-25  e8e3f39         timing only    0.27      0.00      not run   not run   n/a  not recorded
route-10  2026-12-25  03489af         GDS            0.09      0.00      0.10      not read  0    not recorded
b1-6      2026-12-25  03489af         routed         not read  not read  not read  not read  1    not recorded
b1-7      2026-12-25  223cd6c         GDS            0.09      0.00      0.10      not read  0    not recorded
c0-a12    2026-12-25  03489af         GDS            0.30      0.00      0.09      not read  0    not recorded
d0-a12    2026-12-25  03489af         GDS            0.11      0.00      0.08      not read  0    not recorded
place-7   2026-12-25  not committed   placement      not read  not read  not read  not run   n/a  not recorded
place-8   2026-12-25  not committed   placement      not read  not read  not read  not run   n/a  not recorded
place-9   2026-12-25  not committed   placement      not read  not read  not read  not run   n/a  not recorded
place-10  2026-12-25  not committed   placement      not read  not read  not read  not run   n/a  not recorded
place-11  2026-12-25  2678de8         placement      not read  not read  not read  not run   n/a  not recorded
route-11  2026-12-25  2678de8         GDS            0.23      0.00      0.10      not read  0    not recorded
b1-8      2026-12-25  2678de8         GDS            not read  not read  0.10      not read  0    not recorded
sign-14   2026-12-25  b3e407c         sign-off       0.36      0.00      0.11      not read  2    not recorded
route-12  2026-12-25  ede0d8b         GDS            0.24      0.00      0.10      not read  0    not recorded
b1-9      2026-12-25  ede0d8b         GDS            not read  not read  0.10      not read  0    not recorded
c0-a13    2026-12-25  ede0d8b         GDS            0.39      0.00      0.10      not read  0    not recorded
d0-a13    2026-12-25  ede0d8b         GDS            0.10      0.00      0.08      not read  0    not recorded
rel16-1   2026-12-25  ede0d8b         stopped        not read  not read  not read  not read  n/a  not recorded
route-13  2026-12-25  272ae9f         GDS            not read  not read  not read  not read  0    not recorded
c0-a14    2026-12-25  272ae9f         GDS            0.36      0.00      0.09      not read  0    not recorded
d0-a14    2026-12-25  272ae9f         GDS            0.10      0.00      0.08      not read  0    not recorded
route-14  2026-12-25  de0ddb2         GDS            0.12      0.00      0.09      not read  0    not recorded
b1-10     2026-12-25  de0ddb2         GDS            not read  not read  0.09      not read  0    not recorded
rel16-2   2026-12-25  de0ddb2         sign-off       not read  not read  not read  not read  0    not recorded
route-15  2026-12-25  3921353         GDS            0.12      0.00      0.09      not read  0    not recorded
b1-11     2026-12-25  3921353         GDS            0.12      0.00      0.09      not read  0    not recorded
rel16-3   2026-12-25  3921353         sign-off       0.44      0.00      0.09      not read  0    not recorded
rec-a0    2026-12-25  3921353         sign-off       0.44      0.00      0.09      not read  0    1,643,972
rec-b1    2026-12-25  3921353         sign-off       0.44      0.00      0.09      not read  0    1,643,972
rec-c0    2026-12-25  3921353         sign-off       0.33      0.00      0.06      not read  0    1,640,402
rec-d0    2026-12-25  3921353         sign-off       0.14      0.00      0.07      not read  0    1,651,110
rel16-4   2026-12-25  5562b13         stopped        not read  not read  not read  not read  n/a  not recorded
route-16  2026-12-25  d1592f5         GDS            0.10      0.00      0.10      not read  0    not recorded
b1-12     2026-12-25  d1592f5         GDS            0.10      0.00      0.10      not read  0    not recorded
rec2-a0   2026-12-25  d1592f5         sign-off       0.46      0.00      0.09      not read  0    1,645,417
rec2-b1   2026-12-25  d1592f5         sign-off       0.46      0.00      0.08      not read  0    1,645,417
sign-15   2026-12-25  7beb19b         sign-off       0.46      0.00      0.09      not read  0    1,645,417
b1-s10    2026-12-25  7beb19b         sign-off       0.46      0.00      0.08      not read  0    1,645,417
c0-s12    2026-12-25  7beb19b         stopped        0.33      0.00      0.06      not read  n/a  1,640,402
d0-s13    2026-12-25  7beb19b         stopped        0.14      0.00      0.07      not read  n/a  1,651,110
rel17-1   2026-12-25  d6cc5ba         sign-off       0.46      0.00      0.09      not read  0    not recorded
sign-16   2026-12-25  d6cc5ba         sign-off       0.46      0.00      0.09      not read  0    1,645,417
b1-s11    2026-12-25  d6cc5ba         sign-off       0.46      0.00      0.08      not read  0    1,645,417
c0-s13    2026-12-25  d6cc5ba         sign-off       0.33      0.00      0.06      not read  0    1,640,402
d0-s14    2026-12-25  d6cc5ba         sign-off       0.14      0.00      0.07      not read  0    1,651,110
xt-6      2026-12-25  d6cc5ba         timing only    0.14      0.00      not run   not run   n/a  not recorded
========  ==========  ==============  =============  ========  ========  ========  ========  ===  ============

Records
-------

* ``place-3.rst``: setup repair at placement, after place-2 missed by 0.71 ns.
* ``place-4.rst``: the platform's technology LEF, after the early sign-off run could not read the
  placed DEF.
* ``route-1.rst``: the clock trunk held from repair and lighter global route adjustments, after
  route-1 missed the insertion delay and skew limits.
* ``route-3.rst``: buffer trees for the trunk and the kept nets, after route-2 broke the fanout
  limit.
* ``sign-1.rst``: the first whole sign-off run on the layout.
* ``sign-2.rst``: the second whole run, after port buffers and the crossing entries.
* ``sign-3.rst``: ``make signoff`` from a clean checkout, and the repeated repairs of the route
  ECO that followed.
* ``sign-4.rst``: ``make signoff`` after the repeated route ECO, with every check met.
* ``sign-5.rst``: A0 signed off, SIGNOFF PASS.
* ``synth-lags.rst``: cell counts at 12, 14 and 16 lags, and the choice of 16. Run place-5 is the
  first placement at 16 lags, on the outline sized from that synthesis (core 2011.20 x 1436.40 um).
* ``b1-eco.rst``: the metal-only B1 change with spare cells (runs b1-1 to b1-s2), its base-layer
  comparison and the setup miss of the saturating counts.
* ``b1-closure.rst``: A0 rebuilt to carry B1 at speed (runs place-6 to b1-s3), the carry held
  beside each write-enable gate, and B1 setup met.
* ``synth-cells.rst``: the 14 cells between sign-off's cell count and the synthesis report.
* ``release-1.0.rst``: release 1.0, both revisions from a clean checkout with the release bars
  (runs sign-8 and b1-s4), and the hand-off views.
* ``b1-equivalence.rst``: why the proof of the B1 layout netlist had no answer, and the naming of
  the spare flops that lets it finish in under a minute.
* ``c0-floorplan-1.rst``: the first C0 floorplan (runs c0-1, c0-s0), judged after the clock tree
  and hold repair, and why it was redesigned.
* ``c0-floorplan-2.rst``: the second C0 floorplan (runs c0-2, c0-s1), placed at density 0.55, with
  no global-route overflow; kept.
* ``release-1.1.rst``: release 1.1, A0, B1 and C0 from a clean checkout with the release bars
  (runs sign-9, b1-s5 and c0-s3), the layout content stamps and the hand-off views.
* ``c0-survey-150.rst``: run c0-150, C0's routed database of release 1.1 timed with ``clk_adc`` at
  6.6667 ns (150 MHz). It meets by 42 ps at the slow corner with no failing endpoint.
* ``release-1.2.rst``: release 1.2, A0, B1 and C0 from a clean checkout with the release bars
  (runs sign-10, b1-s6 and c0-s4), the layouts with release 1.1's content stamps, B1 and C0 at 29
  of 30 and 17 of 20 mutants, and the stand-alone hand-off SDC read back.
* ``d0-trial-1.rst``: run d0-t1, B1's RTL synthesized and laid out at 6.25 ns in D0's outline
  with C0's pins and the early SRAM read clocks, to global routing. Every path class of c0-150
  meets at the slow corner (worst +0.145 ns after the tree, +0.264 ns at global routing), so the
  trial names no class for D0's RTL changes. Hold is the flow's figure after repair; overflow is
  the global route's.
* ``d0-route-1.rst``: D0 from the trial to sign-off: the global route's congestion traced and the
  histogram channels widened to 24 rows (d0-t2), the first routed layout and its sign-off (d0-r1,
  d0-s1), the read clocks brought inside their window on the routed layout (d0-r2 to d0-r6), and
  the register read path that sign-off timed worse than the flow (d0-s2, d0-s3), closed in d0-r8
  and signed off in d0-s4.
* ``release-1.3.rst``: release 1.3, A0, B1, C0 and D0 from a clean checkout with the release bars
  (runs sign-11, b1-s7, c0-s5 and d0-s5), A0's, B1's and C0's layouts with release 1.1's content
  stamps, and the hand-off views of all four.
* ``transitions-1.rst``: run xt-1, the signal transitions and the nets most exposed to crosstalk
  of the four release 1.3 layouts, timed on sign-off's own databases and slow-corner SPEF files
  (``make transitions-all``). Its row gives D0's worst setup slack; the record has each
  layout's.
* ``constants-1.rst``: runs ct-1 and ct-2, the constant nets, tie cells and tied resets of the
  release 1.3 layouts, and the reach of a shared tie cell (20 um, at most eight pins).
* ``slew-ratio-1.rst``: run xt-2, sign-off's transitions against the flow's, net by net, on the
  release 1.3 layouts, and the 39% repair margin of C0 and D0.
* ``rules-1.rst``: C0 and D0 rebuilt to the 1.0 ns transition rule and local tie cells (runs
  c0-3 to d0-s8): the repair after legalizing, D0's read clock chains, and the figures against
  release 1.3. Row id-1 is A0 and B1 rebuilt from a clean clone of the same scripts, with
  release 1.3's content stamps.
* ``release-1.4.rst``: release 1.4, all four revisions from a clean checkout with the release
  bars (runs sign-12, b1-s8, c0-s8 and d0-s9), and run xt-3, the transitions and constant pins
  of the four released layouts at the end of the same run.
* ``apb-resets-1.rst``: runs route-10 to route-16, b1-6 to b1-12, c0-a12 to c0-a14, d0-a12 to
  d0-a14, place-7 to place-11, sign-14, rel16-1 to rel16-4 and the record runs rec-a0 to rec2-b1:
  the APB bridge's two reset faults with the bench tests that fail on the earlier RTL, A0's tie
  cells, A0's carries, B1's route, Metal2 notches at a memory's edge, the pins of A0 and C0 kept,
  the slews after the route ECO's reroute, and the spare reach along the clock trunk.
* ``release-1.6.rst``: release 1.6, all four revisions laid out again, and the release run
  from a clean checkout that signed off A0 and B1 (runs sign-15 and b1-s10) and was stopped as
  C0's sign-off began; C0's and D0's whole runs c0-s12 and d0-s13 from the work tree were
  stopped with the session before they ended.
* ``release-1.7.rst``: release 1.7, release 1.6's layouts signed off at every level in one run
  from a clean checkout (run rel17-1, with the whole sign-off runs sign-16, b1-s11, c0-s13 and
  d0-s14), run xt-6, the transitions, constant pins, census and scan enable of the four layouts
  at the end of the same run, and the hand-off views. Row rel17-1 gives A0's figures and row xt-6
  D0's worst setup slack.
* ``release-1.5.rst``: release 1.5, all four revisions from a clean checkout with the release
  bars (runs sign-13, b1-s9, c0-s11 and d0-s12), run xt-5, the transitions, constant pins and
  scan enable of the four released layouts at the end of the same run, and the first attempt
  rel15-1, whose four sign-off runs passed but whose D0 congestion trace stopped on a net that a
  repair had removed. Row rel15-1 gives D0's figures.
* ``census-1.rst``: run ce-1, every cell of the release 1.4 layouts of A0, C0 and D0 by class
  with its area and typical power, the growth of each class through C0's and D0's stages, the
  hold cells by endpoint, and the order of work that follows.
* ``parasitics-1.rst``: runs rc-1 and xt-4, the flow's extraction and estimates against
  sign-off's SPEF of release 1.4's C0 layout, per layer and per via. The platform's 2 ohm vias,
  written into the database, gave the flow's extraction a quarter of sign-off's resistance.
  Vias at the LEF's resistance and fitted wire values for the estimates bring the largest ratio
  of sign-off's transitions to the flow's to 1.139 (C0) and 1.137 (D0), and the repair margin
  of C0 and D0 to 13%.
* ``scan-enable-1.rst``: runs se-1 and se-2, C0's and D0's scan-enable tree built from the
  placement (721 and 720 cells in six levels, against 2,094 and 1,857 in release 1.4), on
  release 1.4's parasitic model and margin. Their rows give C0's figures, and D0's are in the
  record with its open parasitics failure on a spare tie net. The router's violations of se-1
  were not read.
* ``recovery-1.rst``: runs c0-a1 to c0-a11, c0-f1 and d0-a1 to d0-a11, C0 and D0 rebuilt with
  the corrected parasitics, then the scan-enable tree, then the hold chains and margins and the
  placer's buffering taken back (both not kept), power recovery on C0 (no effect), tie cells
  kept within reach, hold repaired after D0's read clock trim, and C0's setup repaired with the
  test controls held low; run id-2 rebuilt A0 and B1 to release 1.4's content stamps. The whole
  sign-off runs c0-s9 and d0-s10 passed on c0-a5 and d0-a6 but their layouts failed the
  constant-pin check; c0-s10 and d0-s11 passed on c0-f1 and d0-a11. Overflow in these rows is
  the first global route's, before the stage's repairs. Area in the rows of these runs is the census's cell area after the
  route ECO plus the memories; the flow's timing rows of r1, r3 and r4 were not kept.
* ``hold-1.rst``: runs h1 to h5, C0 and D0 with delay chains at the memory inputs ahead of the
  tree stage's hold repair and the tree and route hold margins at 0.05 ns, on release 1.4's
  parasitic model and margin. The 1.43 ns of hold delay at ``u_hist_s3_l0`` ``B_DIN[31]``, in
  D0's update loop, is the cause of D0's setup loss in release 1.4. Rows h1, h2 and h5 give D0's
  figures and h3 and h4 C0's. h4 is C0's result and h5 D0's, after the read clock trim fix. The
  router's violations of h1 to h3 were not read.

D0's sign-off runs in both modes, worst slack in ns at the slow corner (setup) and the fast corner
(hold):

=====  ===============  ==============  ===============  ==============
Run    func setup       func hold       shift setup      shift hold
=====  ===============  ==============  ===============  ==============
d0-s1  +0.185           +0.101          +1.819           +0.104
d0-s2  -0.084           not read        not read         not read
d0-s3  -0.046           +0.070          +1.820           +0.069
d0-s4  +0.244           +0.062          +1.787           +0.069
d0-s5  +0.244           +0.062          +1.787           +0.069
=====  ===============  ==============  ===============  ==============
