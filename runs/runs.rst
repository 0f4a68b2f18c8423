.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

====================
Wenatchee-DCC runs
====================

1 Runs
======

Each run that reached a stage or decided something is listed below. Slack is
the worst setup slack at ss 1.60 V 100 C in func mode unless a note says
otherwise. Hold is the worst hold slack at the fast corner. A dash means the
figure was not measured by that run.

=====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================
Run    Commit      Stage reached        WNS (ns)  TNS (ns)  Hold     Overflow    DRC    Area (um2)  Record
=====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================
S1     a664057     synthesis            --        --        --       --          --     --          `synthesis-lanes`_
P1     31ed636     placement (trial)    +0.383    0.000     --       204         --     503,781     `placement-trial`_
P2     31ed636     placement            +0.603    0.000     --       23          --     514,433     `placement-trial`_
R1     cf03374     GDS, sign-off F1     +0.210    0.000     +0.086   --          0      --          `first-pass`_
R2     a146e64     GDS                  +0.246    0.000     +0.092   --          0      526,230     `first-pass`_
R3     0e34773     GDS                  +0.250    0.000     +0.087   1,490       0      526,331     `first-pass`_
R4     0e048b3     GDS, sign-off F2     +0.243    0.000     +0.075   1,483       0      526,645     `first-pass`_
R5     (not kept)  GDS                  +0.204    0.000     +0.082   1,236       0      --          `first-pass`_
R6     d40e669     GDS, sign-off F3     +0.232    0.000     +0.084   373         0      525,787     `first-pass`_
M1     e182202     mutants, default     --        --        --       --          --     --          `mutants`_
M2     e182202     mutants, seed 2      --        --        --       --          --     --          `mutants`_
T1     trial       GDS                  +0.147    0.000     +0.085   153         0      --          `closure`_
T2     trial       GDS                  -0.498    -164.499  +0.030   732         0      --          `closure`_
T3     trial       GDS                  -0.140    -0.143    +0.030   296         0      --          `closure`_
T4     trial       GDS                  +0.236    0.000     +0.071   232         0      --          `closure`_
T5     trial       GDS                  +0.146    0.000     +0.086   153         0      --          `closure`_
R7     f82a979     GDS, sign-off F4     +0.335    0.000     +0.082   117         0      529,159     `closure`_
T6     trial       floorplan (stopped)  --        --        --       --          --     --          `closure`_
T7     trial       GDS                  --        --        --       138         0      --          `closure`_
T8     trial       GDS                  +0.259    0.000     +0.078   117         0      --          `closure`_
T9     trial       GDS                  +0.270    0.000     +0.102   174         0      --          `closure`_
T10    trial       GDS                  +0.179    0.000     +0.086   77          0      --          `closure`_
T11    trial       GDS                  +0.185    0.000     +0.036   54          0      --          `closure`_
T12    trial       GDS                  +0.093    0.000     +0.053   35          0      --          `closure`_
T13    trial       GDS                  +0.078    0.000     +0.073   72          0      --          `closure`_
T14    trial       GDS                  +0.126    0.000     +0.059   34          0      --          `closure`_
T15    trial       GDS                  +0.179    0.000     +0.058   143         0      --          `closure`_
T16    trial       GDS                  +0.047    0.000     +0.046   48          0      --          `closure`_
T17    trial       GDS                  +0.137    0.000     -0.005   112         0      --          `closure`_
T18    trial       GDS                  +0.153    0.000     +0.074   112         0      --          `closure`_
T19    trial       GDS                  +0.139    0.000     +0.099   40          0      --          `closure`_
R8a    88b94e7     GDS, sign-off F5     +0.267    0.000     -0.013   40          0      524,546     `closure`_
R8     4deed12     GDS, sign-off F6     +0.125    0.000     +0.105   40          0      528,612     `closure`_
B1     d72d3cd     ECO, sign-off G1     +0.125    0.000     +0.105   --          0      528,612     `revision-b`_
RA     475df2a     release bars, A      +0.125    0.000     +0.105   --          0      528,612     `revision-b`_
RB     475df2a     release bars, B      +0.125    0.000     +0.105   --          0      528,612     `revision-b`_
M3     4a1c93d     mutants, seed 3      --        --        --       --          --     --          `mutants`_
M4     aa695f5     mutants, seed 3      --        --        --       --          --     --          `mutants`_
M5     aa695f5     mutants, default     --        --        --       --          --     --          `mutants`_
M6     aa695f5     mutants, seed 3, B   --        --        --       --          --     --          `mutants`_
C1     0140ef7     rebuild, F7 and G2   +0.125    0.000     +0.105   40          0      528,612     `revision-b`_
RA2    0140ef7     release bars, A      +0.125    0.000     +0.105   --          0      528,612     `revision-b`_
RB2    0140ef7     release bars, B      +0.125    0.000     +0.105   --          0      528,612     `revision-b`_
X1     69b8465     sign-off slack, R8   +0.125    0.000     +0.105   --          --     528,612     `correlation`_
KT1    trial       placement            --        --        --       --          --     --          `revision-c`_
KT2    trial       placement            +0.296    0.000     --       --          --     --          `revision-c`_
KT3    trial       placement            +0.281    0.000     --       --          --     --          `revision-c`_
KT4    trial       placement            +0.781    0.000     --       --          --     --          `revision-c`_
KT5    trial       clock tree           --        --        --       --          --     --          `revision-c`_
KT6    trial       clock tree           --        --        --       --          --     --          `revision-c`_
KT7    trial       clock tree           --        --        --       --          --     --          `revision-c`_
KT8    trial       clock tree           --        --        --       --          --     --          `revision-c`_
KT9    trial       global route         --        --        --       484         --     --          `revision-c`_
KT10   trial       global route         --        --        --       514         --     --          `revision-c`_
KT11   trial       global route         --        --        --       57          --     --          `revision-c`_
KT12   trial       global route         -0.000    0.000     +0.05    40          --     --          `revision-c`_
KT13   trial       global route         --        --        --       158         --     --          `revision-c`_
K1     (not kept)  GDS, sign-off H1     +0.243    0.000     +0.037   40          0      526,864     `revision-c`_
KT14   trial       ECO (taken back)     --        --        --       --          --     --          `revision-c`_
K2     (not kept)  GDS                  +0.050    0.000     +0.077   138         0      --          `revision-c`_
KT15   trial       GDS                  +0.118    0.000     +0.037   193         0      --          `revision-c`_
KT16   trial       GDS                  --        --        --       205         0      --          `revision-c`_
KT17   trial       GDS                  +0.284    0.000     +0.064   114         0      --          `revision-c`_
KT18   trial       ECO (stopped)        --        --        --       --          --     --          `revision-c`_
K3     (not kept)  GDS, sign-off H2     +0.284    0.000     +0.064   114         0      --          `revision-c`_
KT19   trial       GDS                  +0.219    0.000     +0.075   140         0      --          `revision-c`_
K4     314bce9     GDS, sign-off H3     +0.265    0.000     +0.045   112         0      512,938     `revision-c`_
RC     7e4c845     release bars, C      +0.265    0.000     +0.045   --          0      512,938     `revision-c`_
RA3    7e4c845     release bars, A      +0.125    0.000     +0.105   --          0      512,603     `revision-c`_
RB3    7e4c845     release bars, B      +0.125    0.000     +0.105   --          0      512,603     `revision-c`_
H4     7e4c845     clean rebuild of C   +0.265    0.000     +0.045   112         0      512,938     `revision-c`_
T1     trial       clock tree           --        --        --       --          --     --          `revision-c`_
T2     trial       GDS                  +0.350    0.000     +0.044   --          0      --          `revision-c`_
T3     trial       clock tree           --        --        --       --          --     --          `revision-c`_
T4     trial       clock tree           --        --        --       --          --     --          `revision-c`_
T5     trial       clock tree           --        --        --       --          --     --          `revision-c`_
T6     trial       GDS                  +0.232    0.000     +0.045   --          0      --          `revision-c`_
T7     trial       clock tree           +0.240    --        --       --          --     --          `revision-c`_
RA4    3f9f72f     release bars, A      +0.125    0.000     +0.105   --          0      512,603     `revision-c`_
RB4    3f9f72f     release bars, B      +0.125    0.000     +0.105   --          0      512,603     `revision-c`_
L1     (not kept)  GDS                  +0.224    0.000     +0.054   --          0      --          `revision-c`_
L2     (not kept)  GDS                  +0.227    0.000     +0.065   --          0      --          `revision-c`_
L4     (not kept)  GDS                  +0.224    0.000     +0.054   --          0      --          `revision-c`_
L5     (not kept)  GDS                  --        --        --       --          0      --          `revision-c`_
L6     (not kept)  GDS                  +0.173    0.000     +0.077   --          0      --          `revision-c`_
L7     (not kept)  GDS                  +0.079    0.000     +0.045   92          0      --          `revision-c`_
H5     6c1dd04     clean make signoff   +0.265    0.000     +0.045   112         0      512,938     `revision-c`_
RA5    e086238     release bars, A      +0.125    0.000     +0.105   --          0      512,603     `revision-d`_
RB5    e086238     release bars, B      +0.125    0.000     +0.105   --          0      512,603     `revision-d`_
RC2    23661f5     release bars, C      +0.265    0.000     +0.045   --          0      512,938     `revision-d`_
FC1    (scratch)   bench, C, drift      --        --        --       --          --     --          `revision-d`_
FD1    679761a     function, D          --        --        --       --          --     --          `revision-d`_
M3     7e45dbb     GDS, sign-off M3S    +0.213    0.000     +0.067   44          0      511,390     `revision-d`_
RD     5364134     release bars, D      +0.213    0.000     +0.067   --          0      511,390     `revision-d`_
CI12   5364134     CI, clean clone      --        --        --       --          --     --          `revision-d`_
H6     5364134     clean make signoff   +0.213    0.000     +0.067   44          0      511,390     `revision-d`_
RE1    b159f91     re-timing M3, 10 ns  -1.850    -581.97   +0.067   --          --     511,390     `revision-e`_
EP1    eb14d25     placement, D at 10   +0.280    0.000     --       --          --     516,027     `revision-e`_
E0     eb14d25     GDS, sign-off E0     +0.522    0.000     +0.098   896         0      537,040     `revision-e`_
E1     aabb187     GDS, sign-off E1     +0.239    0.000     +0.079   405         0      529,588     `revision-e`_
E2     5bca6c3     GDS, sign-off E2     +0.139    0.000     +0.083   35          0      530,399     `revision-e`_
TE1    (scratch)   bench, D at 10 ns    --        --        --       --          --     --          `revision-e`_
TE3    ea9daf1     function, extra      --        --        --       --          --     --          `revision-e`_
CP1    a6e3a10     clock power, K4, M3  --        --        --       --          --     --          `revision-e`_
E2S    616018f     sign-off E2, record  +0.139    0.000     +0.083   --          0      530,399     `revision-e`_
CI20   1b17fed     CI, clean clone      --        --        --       --          --     --          `revision-e`_
CI21   c40d46c     CI, clean clone      --        --        --       --          --     --          `revision-e`_
BB1    2de2a56     rebuild K4 and M3    --        --        --       --          --     --          `revision-e`_
RA6    c721cbb     release bars, A      +0.125    0.000     +0.105   --          0      512,603     `revision-e`_
E3     (scratch)   GDS, clock trial     +0.232    0.000     +0.060   34          --     --          `revision-e`_
E4     (scratch)   GDS, clock trial     +0.349    0.000     +0.070   34          --     --          `revision-e`_
E5     a478b44     GDS, released E      +0.350    0.000     +0.065   34          0      528,899     `revision-e`_
RB6    54adfc8     release bars, B      +0.125    0.000     +0.105   --          0      512,603     `revision-e`_
E5R    54adfc8     record, E5           +0.350    0.000     +0.065   --          0      528,899     `revision-e`_
RE     54adfc8     release bars, E      +0.350    0.000     +0.065   --          0      528,899     `revision-e`_
RC3    54adfc8     release bars, C      +0.265    0.000     +0.045   --          0      512,938     `revision-e`_
RD2    54adfc8     release bars, D      +0.213    0.000     +0.067   --          0      511,390     `revision-e`_
RS1    68e4ee4     rotator survivors    --        --        --       --          --     --          `revision-e`_
RS2    68e4ee4     rotator self-tests   --        --        --       --          --     --          `revision-e`_
H7     8d9a1d1     clean make signoff   +0.350    0.000     +0.065   34          0      528,899     `release-1.3`_
CI22   a3ab0e6     CI, clean clone      --        --        --       --          --     --          `release-1.3`_
CI23   9f5f4f6     CI, clean clone      --        --        --       --          --     --          `release-1.3`_
GS1    56a4db3     gate-open shares     --        --        --       --          --     --          `revision-f`_
CP2    56a4db3     clock power, E5      --        --        --       --          --     --          `revision-f`_
FV1    65467f0     planted faults, F    --        --        --       --          --     --          `revision-f`_
FV2    65467f0     wrapper compare, F   --        --        --       --          --     --          `revision-f`_
FV3    65467f0     wrapper proof, F     --        --        --       --          --     --          `revision-f`_
F4     (scratch)   GDS, clock trial     +0.023    0.000     +0.059   38          --     --          `revision-f`_
F5     (scratch)   GDS, clock trial     +0.110    0.000     +0.062   21          --     --          `revision-f`_
F7     9e84d77     GDS, clock trial     +0.365    0.000     +0.059   22          --     --          `revision-f`_
F7S    9e84d77     sign-off, F7         +0.639    0.000     +0.052   --          0      528,112     `revision-f`_
RA7    e690450     release bars, A      +0.125    0.000     +0.105   --          0      512,603     `revision-f`_
RB7    e690450     release bars, B      --        --        --       --          --     --          `revision-f`_
RC4    e690450     release bars, C      +0.265    0.000     +0.045   --          0      512,938     `revision-f`_
RD3    e690450     release bars, D      +0.213    0.000     +0.067   --          0      511,394     `revision-f`_
RE2    e690450     release bars, E      +0.350    0.000     +0.065   --          0      528,899     `revision-f`_
RB8    e55bc09     release bars, B      +0.125    0.000     +0.105   --          0      512,603     `revision-f`_
F7R    3467e7c     record, F7           +0.639    0.000     +0.052   --          0      528,112     `revision-f`_
RF     f9e0175     release bars, F      +0.639    0.000     +0.052   --          0      528,112     `revision-f`_
CI24   f9e0175     CI, clean clone      --        --        --       --          --     --          `revision-f`_
FB1    905a6de     rebuild F7           +0.365    0.000     +0.059   22          --     --          `revision-f`_
F8     (scratch)   GDS, clock trial     -0.408    -142.523  +0.111   --          --     --          `revision-f`_
F9     (scratch)   GDS, clock trial     -0.361    -128.294  +0.111   56          --     --          `revision-f`_
F10    (scratch)   GDS, clock trial     -0.361    -128.292  +0.111   56          --     --          `revision-f`_
F11    5b5dd68     GDS                  -0.361    -128.292  +0.111   56          0      --          `revision-f`_
F12    (scratch)   GDS, clock trial     -0.361    -128.282  +0.111   56          --     --          `revision-f`_
F11S   5b5dd68     sign-off, F11        +0.615    0.000     +0.110   --          0      534,450     `revision-f`_
F11R   121a8e0     record, F11          +0.615    0.000     +0.110   --          0      534,450     `revision-f`_
TF1    f8ff5d1     testbench, F         --        --        --       --          --     --          `revision-f`_
TF2    f8ff5d1     testbench, E node    --        --        --       --          --     --          `revision-f`_
TF3    f8ff5d1     coverage, F          --        --        --       --          --     --          `revision-f`_
TF4    f8ff5d1     coverage, E node     --        --        --       --          --     --          `revision-f`_
TF5    f8ff5d1     mutants, F           --        --        --       --          --     --          `revision-f`_
FZ1    4a404fe     check-frozen, A-E    --        --        --       --          --     --          `revision-f`_
CI25   b38df8c     CI, clean clone      --        --        --       --          --     --          `revision-f`_
F11S2  d91ea3b     sign-off, F11        +0.615    0.000     +0.110   --          0      534,450     `revision-f`_
FB2    5b5dd68     rebuild F11          -0.361    -128.292  +0.111   56          --     --          `revision-f`_
CI26   6f8d297     CI, clean clone      --        --        --       --          --     --          `revision-f`_
RF2    6f8d297     release bars, F      +0.615    0.000     +0.110   --          0      534,450     `revision-f`_
H8     6f8d297     clean make signoff   +0.615    0.000     +0.110   56          0      534,450     `release-1.4`_
CI27   ae1bd7c     CI, clean clone      --        --        --       --          --     --          `release-1.4`_
F13P   (scratch)   ECO trial on F11     -0.356    -126.066  +0.111   --          --     --          `revision-f`_
F13    79dae2a     GDS                  -0.361    -128.299  +0.111   56          0      --          `revision-f`_
F13S   79dae2a     sign-off, F13        +0.615    0.000     +0.110   --          0      534,585     `revision-f`_
F13R   79dae2a     record, F13          +0.615    0.000     +0.110   --          0      534,585     `revision-f`_
RF3    65be4fa     release bars, F      +0.615    0.000     +0.110   --          0      534,585     `revision-f`_
CI28   d05e779     CI, clean clone      --        --        --       --          --     --          `release-1.5`_
H9     65be4fa     clean make signoff   +0.615    0.000     +0.110   56          0      534,585     `release-1.5`_
CI29   466910c     CI, clean clone      --        --        --       --          --     --          `release-1.5`_
=====  ==========  ===================  ========  ========  =======  ==========  =====  ==========  ===================

Area is the placed standard-cell area (taps, spares and repair buffers
included). Overflow is counted in tracks at a trial global route for P1 and
P2, and at the flow's global route for the routed runs. DRC is the router's
count after detailed routing. For R1 to R4 and R6 the slack figures are the
sign-off command's, on its own extraction (R2 and R3 from runs of the
timing checks alone), and for R5 those of the flow's final report. Commit is
the commit of the layout scripts. R1 used the RTL of cf03374 and R2 to R6
the frozen RTL of 57af3ed. Trials T1 to T19 are whole flows to GDS in
scratch copies with uncommitted changes, described in their record, and
their slack figures are the flow's own after its repair of the routed
design. R7 to R8 and B1 give the sign-off command's figures. R8a is R8's
first layout, whose sign-off F5 failed on hold. B1 is revision B, laid out
by its respin script on R8. M4 to M6 ran on the testbench and vectors of
aa695f5, which add the ``enable_edge`` vectors to the ``bfp`` run, before
a comment of the test was reworded, and M6 is revision B. C1 is ``make
signoff`` on a clean clone of 0140ef7, which adds the ``enable_edge`` and
template limit tests to the frozen RTL and layout scripts. It rebuilt R8
and B1 and signed them off as F7 and G2, and RA2 and RB2 are the release
bars on that build. X1 is sign-off's slack checks on R8, run to compare
the flow's parasitics with sign-off's. K1 to K4 are revision C's layouts
and KT1 to KT19 its trials, in scratch copies of its hooks with one
setting changed. Their slack figures are the flow's own after its routed
repair, except K1's and K4's, which are those of sign-off runs H1 and H3.
K1 to K3 were laid out from settings that were not committed as such, and
K4 from those of 314bce9. RC, RA3 and RB3 are the release bars of release
1.1 on the workspace at 7e4c845, with revisions A and B as rebuilt this
session from release 1.0's files. H4 is ``make revc-final revc-image`` and
``make revc-signoff`` on a clean clone of 7e4c845 with an empty home
folder, which rebuilt K4 byte for byte and signed it off. Area is the sign-off command's cell area
for X1, K4, RC, RA3 and RB3, and the utilization check's count for K1.
T1 to T7 are clock structures on K4's placement in a scratch copy of the
flow, to the clock tree or, for T2 and T6, through the routed repair
(flow's figures). L1 to L7 are whole layouts of revision C from the
working copy of this job's settings, none of them kept; L3 stopped in the
routed repair. RA4 and RB4 are the release bars of revisions A and B on
the workspace at 3f9f72f, whose files for A and B equal release 1.0's
(``make check-frozen``). H5 is a clean ``make signoff`` of 6c1dd04 from a
fresh clone with an empty home folder (revision C's figures shown).

RA5, RB5 and RC2 are the release bars of revisions A, B and C on the
workspace during the revision D job, on layouts R8, B1 and K4 (C's rebuilt
byte for byte after its flow lost the unused structures). FC1 is the
steady-drift estimate check on revision C's RTL in a scratch copy of
revision D's testbench, which must fail and did. FD1 is revision D's
testbench, coverage and mutants under the sign-off command. M3 is revision
D's layout, from the flow committed in 7e45dbb, and M3S its whole sign-off
(figures shown), whose record check failed until the rows of commit
5364134 were written. RD is revision D's release bars, CI12 CI on a clean
clone and H6 a clean ``make signoff`` of all four revisions from a fresh
clone beside the locked folder (revision D's figures shown). Area is the
sign-off command's cell area for RA5 to H6.

RE1 is layout M3 re-timed at 10.0 ns with revision E's constraints on
sign-off's extraction (hold at ff shown). EP1 is revision D's RTL
synthesized for 10.0 ns and placed on revision A's outline (placed area),
and E0 the same through GDS and a whole sign-off. E1 is revision E's RTL
(the multiplier cut of aabb187) through GDS and sign-off on revision A's
outline, the first full pass, and E2 the same on revision E's derived
outline, with E2R the ``--record`` run of its figures (commit 616018f) and
E2S its whole sign-off after them. TE1 and TE3 are the locked testbench at
10 ns and revision E's function runs on scratch copies of revision D's
design. CP1 is the clock power by gated domain on power runs PK4 and PM3
of layouts K4 and M3. CI20 and CI21 are CI on a clean clone with an empty
home folder, and BB1 the rebuild of K4 and M3 from synthesis. Area is the sign-off command's cell area for RE1 and E0 to E2S.

RA6, RB6, RC3 and RD2 are the release bars of revisions A to D on the
workspace during revision E's closure, on layouts R8, B1, K4 and M3
unchanged. E3 to E5 are the clock-tree changes of revision E, tried on
E2's placement in copies of its build folder (the routed repair's own
slack and hold for E3 and E4). E5 is the last of them rebuilt from the
committed flow, revision E's released layout, E5R the ``--record`` run of
its figures and RE its release bars. Area is the sign-off command's cell
area for RA6 to RD2. RS1 and RS2 are the model checks of revision D's two
rotator survivors and their self-tests (``checks/rotator``). H7 is a clean ``make
signoff`` of the release 1.3 commit from a fresh clone beside the locked
folder (revision E's figures shown), and CI22 and CI23 CI on clean
clones. GS1 and CP2 are revision F's measurements on E5's workload, FV1 to
FV3 its function checks, F4, F5 and F7 its routed layout trials (the
flow's own figures; the project's clock check fails all three on skew),
F7S sign-off's run on F7, which failed only on its missing record rows,
and RA7 to RE2 the release bars of A to E on the workspace at e690450,
where RB7 failed for a synthesized netlist that had not been rebuilt,
and RB8 B's release bars once it was (``make revb-design revb-synth``).
F7R is revision F's record run on F7, RF its release bars, CI24 CI on
a clean clone with revision F's checks in ``make check``, and FB1 F7
rebuilt from synthesis byte for byte (the flow's own figures). F8 to F12
are revision F's layouts after the ring node mend, F11 the one kept (the
flow's own figures, whose setup is lost on a ``scan_en`` path that only
the layout constraints time), F11S sign-off's run on F11, which failed
only on its record rows, F11R its record run, F11S2 the whole sign-off again, FB2 F11 rebuilt from
synthesis byte for byte, and RF2 revision F's release bars on F11. TF1 to TF5 are revision
F's extra testbench on the mended and the old ring node, FZ1 ``make
check-frozen`` on A to E rebuilt on a replaced machine, and CI25 CI with
revision F's placement, proof and early sign-off in ``make check``, and
CI26 CI on a clean clone of the commit that adds F11 to ``make signoff``
and ``make check-frozen``. H8 is a clean ``make signoff`` of the release
1.4 commit from a fresh clone (revision F's figures shown), which ended
with exit 2 on revision F's clock check alone, and CI27 CI on a clean
clone of the commit that records it, passed in 6.5 minutes.

.. _revision-d: revision-d.rst
.. _revision-f: revision-f.rst
.. _revision-e: revision-e.rst
.. _release-1.3: release-1.3/README.rst
.. _release-1.4: release-1.4/README.rst
.. _release-1.5: release-1.5/README.rst
.. _synthesis-lanes: synthesis-lanes.rst
.. _placement-trial: placement-trial.rst
.. _first-pass: first-pass.rst
.. _closure: closure.rst
.. _mutants: mutants.rst
.. _revision-b: revision-b.rst
.. _revision-c: revision-c.rst
.. _correlation: correlation.rst
