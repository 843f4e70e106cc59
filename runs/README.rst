.. ----------------------------------------------------------------------------
.. README.rst : table of the layout and sign-off runs of rre
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record of its own in this folder. The table below gives the stage that each
reached and its figures at that stage. WNS and TNS are setup figures at the slow corner with 5% OCV, and hold is
the worst of the fast and slow corners. Figures before the clock tree use ideal clocks.

=====  =================================  ==============  ========  =====  ========  ==========  =====  ====================
Run    What                               Stage reached   WNS, ns   TNS    Hold, ns  Overflow    DRC    Area, um2
=====  =================================  ==============  ========  =====  ========  ==========  =====  ====================
R01    first synthesis, N = 8, 12, 16     synthesis                                                     837,166 (N = 8)
R02    first placement, N = 12            detail_place    +0.272    0      -0.517                       1,100,095 (60%)
R03    first pass to GDS, N = 8           finish, GDS     +0.455    0      +0.093    2 edges     0      987,880 (53.7%)
R04    frozen outline, whole sign-off     sign-off        +0.537    0      +0.087    0           0      990,625 (56.2%)
R05    reset of cloned registers          sign-off        +0.564    0      +0.094    0           0      988,751 (56.1%)
R06    1.4:1 die, first whole sign-off    sign-off        +0.450    0      +0.089    2 edges     0      982,682 (55.7%)
R07    rtl check with clones              sign-off, rtl
R08    second whole sign-off, fadee0c     sign-off        +0.477    0      +0.091    1 edge      0      981,341 (55.7%)
R09    Release 1.0, f13dc21               sign-off        +0.477    0      +0.091    1 edge      0      981,341 (55.7%)
R10    first ECO run, b15c074             sign-off        +0.142    0      +0.091                0      983,829 (55.8%)
R11    Release 1.1 ECO, 757e008           sign-off        +0.214    0      +0.091                0      984,092 (55.8%)
R12    grade trial at 6.666 ns, 3212f6a   clock_tree      +0.045    0      +0.087                       993,579 (56%)
R13    grade first route, 3212f6a         sign-off        +0.193    0      +0.092    2 edges     0      995,747 (56.5%)
R14    Release 2.0 grade, 4f25d4c         sign-off        +0.193    0      +0.092    2 edges     0      995,747 (56.5%)
R15    derivative trial, N = 12, 4ea3e88  finish          +0.446    0      +0.093                0      1,149,984 (57.6%)
R16    derivative first route, 0220aa3    sign-off        +0.499    0      +0.089                0      1,144,629 (55.6%)
R17    Release 3.0 derivative, f2eacce    sign-off        +0.493    0      +0.097    1 edge      0      1,146,250 (55.7%)
R18    first metal-only ECO of rre12      sign-off        +0.493    0      +0.097                0      1,146,250 (55.7%)
R19    Release 3.1 ECO of rre12, dab0f2b  sign-off        +0.493    0      +0.097                0      1,146,250 (55.7%)
R20    power breakdown of Release 3.1     R19's power
R21    low power, layout means alone      finish, power   +0.300    0      -0.531                        1,124,609 (54.6%)
R22    low power, stepper isolation       sign-off        +0.370    0      +0.098                0      1,160,780 (56.4%)
R23    Release 4.0 low power, 6e3798d     sign-off        +0.370    0      +0.098                0      1,160,780 (56.4%)
R24    area breakdown of Releases 3.0     R17's, R23's
       to 4.0
R25    compact trial, first attempt       finish, power   +0.235    0      +0.082                       1,105,320 (53.7%)
R26    compact trials, second attempt     finish, power   +0.273    0      +0.081                       1,103,169 (53.6%)
R26    compact trials, third attempt      finish, power   +0.091    0      +0.052                       1,095,993 (53.2%)
R27    compact, frozen outline            sign-off        +0.180    0      +0.067                0      1,094,089 (55.9%)
R28    Release 5.0 compact, 298dde5       sign-off        +0.180    0      +0.067                0      1,094,089 (55.9%)
R29    long-window trial, 331 rows        finish          +0.117    0      +0.038                0      1,220,124 (55.7%)
R30    long-window freeze, 331 rows       sign-off        +0.180    0      +0.040                0      1,221,267 (55.8%)
R31    Release 6.0 long window, a7ad80c   sign-off        +0.180    0      +0.040                0      1,221,267 (55.8%)
R32    sixteen-channel trial, 351 rows    finish          +0.213    0      +0.068                       1,362,712 (55.3%)
R33    sixteen, own activity, 351 rows    finish          +0.183    0      +0.065                       1,362,274 (55.3%)
R33    sixteen freeze, 349 rows           sign-off        +0.239    0      +0.044                0      1,363,505 (56.0%)
R34    Release 7.0 sixteen, 366ae2d       sign-off        +0.239    0      +0.044                0      1,363,505 (56.0%)
R35    reset change, nine layouts         finish          +0.111    0      +0.054  
R36    Release 8.0 rre, 4de38bf           sign-off        +0.406    0      +0.094                0      982,771 (55.7%)
R36    Release 8.0 rre-eco1, 4de38bf      sign-off        +0.637    0      +0.086                0      986,028 (55.9%)
R36    Release 8.0 rre150, 4de38bf        sign-off        +0.182    0      +0.092                0      998,961 (56.7%)
R36    Release 8.0 rre12, 4de38bf         sign-off        +0.324    0      +0.086                0      1,148,311 (55.8%)
R36    Release 8.0 rre12-eco1, 4de38bf    sign-off        +0.552    0      +0.104                0      1,145,089 (55.6%)
R36    Release 8.0 rre12lp, 4de38bf       sign-off        +0.393    0      +0.093                0      1,159,785 (56.3%)
R36    Release 8.0 rre12c, 4de38bf        sign-off        +0.001    0      +0.063                0      1,105,085 (56.4%)
R36    Release 8.0 rre12w, 4de38bf        sign-off        +0.163    0      +0.073                0      1,230,262 (56.2%)
R36    Release 8.0 rre16w, 4de38bf        sign-off        +0.236    0      +0.074                0      1,361,193 (55.9%)
R37    rre12c trial 1, clone rule         timing          +0.043    0      -0.0004
R37    rre12c trial 2, scan-input mend    timing          +0.015    0      +0.063
R37    Release 8.1 rre12c, 136790c        sign-off        +0.138    0      +0.063                0      1,097,024 (56.0%)
R38    release bars, eight layouts        sign-off                                               0
=====  =================================  ==============  ========  =====  ========  ==========  =====  ====================

Areas hold the standard cells and the five SRAMs, fill aside. The DRC column of R03 is the router's own count, and
R04's to R06's are the sign-off deck's. WNS and hold of R04 and R05 are the flow's own figures at the finish
stage, and from R06 on the sign-off's; the other figures are in their records. Overflow is that left by global
routing, which detailed routing then cleared. R10 and R11 are the ECO on R09's routed database: its incremental
global route prints no overflow figure, and its detailed routing of the touched nets ended with no violation. Their
areas add the ECO's 167 and 194 cells. R12 to R14 are the 150 MHz grade, timed at 6.666 ns: R12's figures are
the flow's own after the clock tree's repair, and R13's and R14's the sign-off's. R15 and R16 are the
twelve-channel derivative at 7.299 ns: R15's figures are the flow's own at the finish stage of the estimated
outline, and R16's and R17's the sign-off's at the fixed outline. Its router's own count of violations stands in R15's DRC
column. R18 and R19 are revision 3 of the derivative as a metal-only ECO on R17's routed database, with no cell added,
so their area is R17's and their route stage reports no overflow.

R20 to R23 are the low-power layout ``rre12lp`` of revision 3. R20 ran no layout and reads R19's sign-off power. R21's
figures are the flow's own after its routed repair, its hold figure that of the asynchronous group, which was not
examined, and its power the sign-off's power check alone. R22's and R23's are the sign-off's, and R23's GDS equals
R22's byte for byte.

R24 to R28 are the compact layout ``rre12c`` of revision 3. R24 ran no layout and breaks down R17's and R23's
finished layouts by area. R25 and R26's attempts stand in Release 3.0's core of 2,059,446 um2, so their
utilization is that of the core they were derived from, and their figures are the sign-off's power, slack, clock and
electrical checks alone. R27 is the whole sign-off of the frozen outline, whose core is 1,958,144 um2, and R28 the release run, whose layout
equals R27's byte for byte.

R29 to R31 are the long-window derivative ``rre12w`` (revision 4). R29's figures are the flow's own at the finish
stage, on workload activity from revision 3's bench, and its DRC column the router's count. R30's and R31's are the
sign-off's in the frozen outline, whose core is 2,189,665 um2, on revision 4's own workload run, and R31's layout
equals R30's byte for byte.

R32 to R34 are the sixteen-channel derivative ``rre16w`` (revision 4 at N = 16). R32's and R33's first figures are
the flow's own at the finish stage in the estimated outline, whose core is 2,462,079 um2: R32's on workload activity
from ``rre12w``'s bench with the bank clock three levels up, and its area that of the placement. R33's second row
is the sign-off's in the frozen outline, whose core is 2,434,752 um2, on the derivative's own workload run, and R34's
layout equals it byte for byte.

R35 and R36 are the AXI port's reset change, which every layout takes. R35's row gives the worst of the flow's own
figures at the finish stage of the nine relaid layouts at 4 threads, among them Release 1.1's ECO on the relaid
``rre`` (setup +0.111 ns) and ``rre12c`` (hold +0.054 ns); its record gives each. R36's rows are the sign-off's
figures of Release 8.0, one a layout, with ``rre-eco1`` laid out afresh; areas hold the standard cells and the five
SRAMs, and the utilization is that of each layout's own core.

R37 lays the compact layout ``rre12c`` out again on its own: the first two rows are trials on the working build,
judged by the sign-off's timing checks alone, and the third is the sign-off of Release 8.1, whose layout equals the
third trial's byte for byte. Its area holds the standard cells and the five SRAMs in the layout's own core. R38 applies
the release bars to Release 8.0's other eight layouts on R37's build, whose figures equal R36's rows.

The power of each run is given in the table below, as the sign-off measures it on the bench's whole workload run at
the typical corner.

=====  ===========  ===========  ===========  ===========  ===========
Run    Power, mW    Sequential   Clock        Logic        Macro
=====  ===========  ===========  ===========  ===========  ===========
R19    52.040       26.782       7.088        12.503       5.668
R21    49.113       23.765       7.153        12.558       5.637
R22    42.656       16.720       6.976        13.322       5.637
R23    42.656       16.720       6.976        13.322       5.637
R25    48.722
R26    47.468
R26    47.250
R27    47.066       23.618       5.825        11.987       5.637
R28    47.066       23.618       5.825        11.987       5.637
R30    49.879       23.949       6.081        12.223       7.625
R31    49.879       23.949       6.081        12.223       7.625
R33    55.587       28.154       6.373        13.361       7.699
R34    55.587       28.154       6.373        13.361       7.699
R37    47.834       23.841       6.153        12.204       5.637
=====  ===========  ===========  ===========  ===========  ===========
