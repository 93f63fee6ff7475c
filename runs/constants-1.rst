ct-1 and ct-2: constant nets of release 1.3, and the reach of a shared tie cell
==============================================================================

Run ct-1 counted what drives the constant pins of the release 1.3 layouts of A0, C0 and D0, as
sign-off stored them. One session of the open timer reads each database with the functional
constraints (``test_mode`` and ``scan_en`` held low) and follows every tie cell forward through
buffers, inverters and delay cells (``make constants SIGNOFF_ROOT=DIR``, and ``c0-constants``,
``d0-constants``; commit 02ec41c). A second walk of the sign-off netlists by their connections
alone, outside the project, gave the same buffer, chain and pin counts.

Results
-------

=====================================================  ==================  ==================  ==================
Release 1.3, functional mode                           A0                  C0                  D0
=====================================================  ==================  ==================  ==================
tie cells, high and low                                2,646 (721, 1,925)  2,630 (717, 1,913)  2,634 (718, 1,916)
of which in spare groups                               240                 224                 228
buffers and inverters on tie-rooted nets               828                 775                 759
their area                                             6,049 um2           5,242 um2           5,208 um2
deepest chain behind a tie cell                        28                  19                  32
flip-flops with a tied reset, spare groups aside       3,568               3,568               3,568
of which behind buffers                                3,568               3,568               3,568
their distance to the tie cell, median                 931 um              849 um              1,330 um
their distance to the tie cell, 95th percentile        1,792 um            1,690 um            2,184 um
their distance to the tie cell, largest                2,090 um            2,101 um            2,710 um
SRAM pins tied, one tie cell each                      2,404               2,404               2,404
SRAM pin to its tie cell, largest                      28.2 um             22.2 um             25.0 um
other tied inputs outside the spare groups             11                  5                   5
buffers constant only in functional mode (scan_en)     1,863               1,657               1,671
=====================================================  ==================  ==================  ==================

One tie-high cell from synthesis is the root of all 3,568 tied resets in each revision, through a
buffer tree that repairs have rebuilt as chains (``rebufferN`` cells of setup repair). The same tree
feeds the data inputs of the reset synchronizers' first stages, ``u_regs.boot_done_q`` and
``u_apb.run_q``. The layout gave each tied SRAM pin its own tie cell, with no buffer. No constant net
has a logic root, and no delay cell sits on a constant net. The buffers on ``scan_en`` carry the
scan enable in shift mode and are counted apart.

So the cause is the one tie cell that synthesis leaves for all 3,568 resets, not the SRAM pins. The
fix needs a tie cell beside each reset pin or each small group of them.

Reach of a shared tie cell (ct-2)
---------------------------------

Run ct-2 tried the scheme of ``flow/ties.tcl`` on C0's power-grid database at four reaches
(``make c0-tie-trial``, commit d2b1271): one tie cell for each load before global placement, one
timing-driven global placement, then loads of one value within the reach of a first load share its
tie cell, up to eight.

=========  =========  ==========  ===========================================
Reach      Tie cells  Area        Loads per tie cell (tie cells)
=========  =========  ==========  ===========================================
one each   5,985      43,437 um2  1 (5,985)
10 um      4,324      31,382 um2  1 (3,224), 2 (847), 3 to 4 (233), 8 (20)
20 um      2,096      15,212 um2  1 (326), 2 (683), 3 to 4 (878), 5 to 8 (209)
40 um      993        7,207 um2   1 to 4 (243), 5 to 8 (750)
=========  =========  ==========  ===========================================

One tie cell for each load costs 43,437 um2, 7.8% of C0's cell area after scan (558,296 um2) and
most of it in the channels, where the tied SRAM pins are. A reach of 20 um costs 15,212 um2, less
than release 1.3's 2,406 tie cells and 775 buffers (22,704 um2), and keeps every tie net inside a
few rows. At 40 um most nets carry eight loads across 80 um of rows. The flow takes 20 um and
eight loads (``tie_cluster`` in C0's settings, which D0 inherits).

Not run: B1's layout (it is A0's in the base layers). The port-rooted counts were not taken by the
second walk.
