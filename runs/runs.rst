.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

====================
Terebellum-FBWC Runs
====================

The runs that decided something are listed in the following table, failed
ones too. Slack is at SS (setup) and FF (hold), with ideal clocks up to placement
and propagated clocks from the clock tree on. Overflow is the global
router's, after placement for the estimate. No run has a DRC count of the
GDS yet, and the detailed router's own count of run R1 is in its record. Hold
bufs counts the hold buffers that the stage itself added. For a
revision's patch run, Cells gives the cells that the patch adds, and for a
bench run the runs passed. Sign-off runs (V) are listed in
signoff_runs.rst and revisions.rst. Each run has a record in this folder.
Run X74's setup was read from its written database by a later session (its
Vt session's own figure, +0.3 ps, held drive-strength swaps that the
database leaves out); run X75's is its session's own.

====== ============ ============= ============ ========= ========== ========== ======== =========== ========== ========== =====================
Run    Level        Stage reached RESIDENT     WNS (ps)  TNS (ns)   Hold (ps)  Overflow Util.       Cells      Hold bufs  Record
====== ============ ============= ============ ========= ========== ========== ======== =========== ========== ========== =====================
S1     every level  synthesis     32           n/a       n/a        n/a        n/a      n/a         126,093    n/a        synth_first.rst
S2     fbwc_slice   synthesis     24           n/a       n/a        n/a        n/a      n/a         15,716     n/a        synth_first.rst
P1     fbwc_slice   placement     24           -114.0    -189.9     not read   not read 52.40%      16,705     n/a        slice_place.rst
P2     fbwc_slice   placement     24           +12.2     0.0        -10.8      0        52.28%      16,612     n/a        slice_place.rst
P3     fbwc_ingress placement     24           -208.4    not read   -8.3       0        46.68%      43,178     n/a        ingress_place.rst
P4     fbwc_ingress placement     24           +3.9      0.0        -8.7       0        46.49%      42,915     n/a        ingress_place.rst
T1     fbwc_top     placement     24           -202.2    -0.7       not read   0        76.67%      12,278     n/a        top_place.rst
S3     partitions   synthesis     24           n/a       n/a        n/a        n/a      n/a         58,552     n/a        synth_first.rst
P5     fbwc_slice   placement     24           +0.5      0.0        -10.8      0        52.09%      16,573     n/a        slice_place.rst
P6     fbwc_ingress placement     24           -0.6      -0.0006    -8.4       0        46.73%      46,300     n/a        ingress_place.rst
T2     fbwc_top     placement     24           +27.5     0.0        -6.5       0        76.32%      12,362     n/a        top_place.rst
C1     fbwc_slice   clock tree    24           -6.4      0.0        +9.7       n/a      57.22%      22,317     4,459      slice_route.rst
G1     fbwc_slice   global route  24           -19.9     -0.39      -6.3       31       58.26%      23,754     not read   slice_route.rst
R1     fbwc_slice   detailed      24           not read  not read   not read   n/a      58.26%      23,754     0          slice_route.rst
K1     fbwc_ingress clock tree    24           -2.7      -0.003     +9.5       n/a      50.42%      not read   6,504      ingress_cts.rst
G2     fbwc_ingress global route  24           -22.5     -0.17      +3.1       0        50.91%      55,594     not read   ingress_cts.rst
K3     fbwc_top     clock tree    24           -133.9    -22.9      -82.6      n/a      77.50%      not read   8,534      top_cts.rst
K4     fbwc_top     clock tree    24           +4.0      0.0        +6.3       n/a      77.12%      20,985     7,698      top_cts.rst
K5     fbwc_top     clock tree    24           not read  not read   not read   n/a      not read    not read   6,376      top_cts.rst
K6     fbwc_top     clock tree    24           -17.3     -0.02      +10.0      n/a      77.06%      20,182     6,879      top_cts.rst
R2     fbwc_slice   detailed      24           not read  not read   not read   n/a      58.26%      23,754     0          slice_route.rst
E1     fbwc_slice   routing ECO   24           -60.8     not read   -6.4       n/a      58.26%      not read   not read   slice_route.rst
E2     fbwc_slice   final         24           -38.8     -28.2      -6.4       n/a      58.26%      23,754     0          slice_route.rst
E3     fbwc_slice   final         24           -7.2      -0.07      -6.4       n/a      58.26%      23,754     0          slice_route.rst
E4     fbwc_slice   final         24           -31.3     -0.32      -6.4       n/a      58.26%      23,754     0          slice_route.rst
R3     fbwc_ingress detailed      24           -13.0     not read   +1.9       n/a      50.91%      55,594     0          ingress_cts.rst
E5     fbwc_ingress final         24           0.0       0.0        +1.9       n/a      50.91%      55,594     0          ingress_cts.rst
T3     fbwc_top     placement     24           -8.8      not read   -7.5       0        76.33%      12,398     n/a        top_cts.rst
K7     fbwc_top     clock tree    24           -116.3    not read   +7.9       n/a      77.10%      20,574     7,174      top_cts.rst
K8     fbwc_top     clock tree    24           -34.4     not read   +7.9       n/a      77.06%      20,131     6,795      top_cts.rst
G4     fbwc_top     global route  24           -86.5     -0.66      -28.2      0        77.44%      23,813     not read   top_cts.rst
R4     fbwc_top     detailed      24           not read  not read   not read   n/a      77.44%      23,813     0          top_cts.rst
T4     fbwc_top     placement     24           +12.2     0.0        -25.7      0        76.33%      12,438     n/a        top_cts.rst
K9     fbwc_top     clock tree    24           -39.7     -0.07      +5.5       n/a      77.00%      19,330     5,967      top_cts.rst
G5     fbwc_top     global route  24           -70.8     -0.29      -21.7      1        77.34%      22,413     1,163      top_cts.rst
R5     fbwc_top     detailed      24           not read  not read   not read   n/a      77.34%      22,413     0          top_cts.rst
E6     fbwc_top     final         24           -28.6     -0.07      -46.9      n/a      77.34%      22,413     0          top_cts.rst
K10a   fbwc_top     clock tree    24           stopped   not read   not read   n/a      not read    not read   not read   top_tree.rst
K10b   fbwc_top     clock tree    24           -63.8     -0.15      +9.9       n/a      76.84%      18,252     5,437      top_tree.rst
K10c   fbwc_top     clock tree    24           -54.7     -0.11      +9.9       n/a      76.93%      18,663     5,175      top_tree.rst
K10e   fbwc_top     clock tree    24           stopped   not read   not read   n/a      not read    not read   not read   top_tree.rst
K10f   fbwc_top     clock tree    24           stopped   not read   not read   n/a      not read    not read   not read   top_tree.rst
K10h   fbwc_top     clock tree    24           failed    not read   not read   n/a      not read    not read   not read   top_tree.rst
K10i   fbwc_top     clock tree    24           -65.0     -0.15      +10.0      n/a      76.88%      18,028     4,536      top_tree.rst
K10j   fbwc_top     clock tree    24           -65.9     -0.15      +10.0      n/a      76.87%      17,929     4,429      top_tree.rst
I1     fbwc_top     ir check      24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        top_grid.rst
I2     fbwc_top     ir check      24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        top_grid.rst
P7     fbwc_ingress placement     24           -1.5      -0.0015    -9.5       0        46.75%      46,596     n/a        ingress_cts.rst
K11    fbwc_ingress clock tree    24           +0.3      0.0        +9.4       n/a      50.64%      55,129     7,081      ingress_cts.rst
G6     fbwc_ingress global route  24           -7.3      -0.014     +7.3       0        51.06%      56,259     923        ingress_cts.rst
R6     fbwc_ingress detailed      24           -20.4     not read   -3.7       n/a      51.06%      56,259     0          ingress_cts.rst
E7     fbwc_ingress final         24           -0.0      0.0        -3.7       n/a      51.06%      56,259     0          ingress_cts.rst
T5     fbwc_top     placement     24           +5.3      0.0        -5.7       0        76.46%      13,588     n/a        top_cts.rst
K12    fbwc_top     clock tree    24           -54.3     -0.11      +19.4      n/a      77.29%      22,795     8,125      top_cts.rst
G7     fbwc_top     global route  24           -48.8     -0.30      +4.3       6,268    77.54%      24,629     1,295      top_cts.rst
R7     fbwc_top     detailed      24           -75.3     not read   -22.3      n/a      77.54%      24,629     0          top_cts.rst
E8     fbwc_top     final         24           -58.2     -0.77      -22.3      n/a      77.54%      24,629     0          top_cts.rst
S4     every level  synthesis     24           n/a       n/a        n/a        n/a      n/a         65,729     n/a        synth_first.rst
P8     fbwc_slice   placement     24           +0.5      0.0        -5.7       0        52.52%      17,054     n/a        slice_tree.rst
C2     fbwc_slice   clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    slice_tree.rst
C3     fbwc_slice   clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    slice_tree.rst
C4     fbwc_slice   clock tree    24           -11.5     not read   +10.0      n/a      54.31%      18,591     804        slice_tree.rst
G8     fbwc_slice   global route  24           -13.1     not read   -6.4       3        54.87%      19,323     not read   slice_tree.rst
R8     fbwc_slice   detailed      24           not read  not read   not read   n/a      54.87%      19,323     0          slice_tree.rst
E11    fbwc_slice   final         24           -18.1     not read   -13.7      n/a      54.87%      19,323     0          slice_tree.rst
E9a    fbwc_slice   routing ECO   24           stopped   not read   not read   n/a      not read    not read   34         slice_eco.rst
E9     fbwc_slice   final         24           -18.9     -1.04      +2.0       n/a      58.34%      23,804     34         slice_eco.rst
E10    fbwc_slice   final         24           -2.2      -0.004     +2.0       n/a      58.44%      23,809     34         slice_eco.rst
B1     fbwc_top     bench         24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        late_changes.rst
B2     fbwc_top     bench         24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        late_changes.rst
B3     fbwc_top     bench         24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        late_changes.rst
B4     fbwc_top     bench         24           n/a       n/a        n/a        n/a      n/a         12 of 12   n/a        reset_faults.rst
X1     fbwc_ingress revision B    24           not read  not read   not read   n/a      not read    56,500     0          revisions.rst
X2     fbwc_ingress final (B)     24           -91.0     -2.26      -3.5       n/a      not read    56,500     0          revisions.rst
X3     fbwc_ingress final (B)     24           -41.3     -0.197     -3.5       n/a      not read    56,500     0          revisions.rst
X4     fbwc_ingress final (B)     24           -0.1      -0.0001    -3.5       n/a      51.15%      56,500     0          revisions.rst
X10    fbwc_ingress repair (B)    24           not read  not read   not read   n/a      51.16%      56,504     0          revisions.rst
X11    fbwc_ingress final (B)     24           +0.8      0.0        -3.5       n/a      51.16%      56,504     0          revisions.rst
X5     fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X6     fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X7     fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X8     fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X9     fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X12    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X13    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X14    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X15    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X16    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X17    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X18    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X19    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X20    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X21    fbwc_slice   ECO edit (C)  24           -402.2    -94.94     -6.4       n/a      not read    not read   n/a        revisions.rst
IP1    fbwc_ingress placement     24           -1.5      -0.0015    -1.4       0        47.39%      47,959     n/a        ingress_tree.rst
IC1    fbwc_ingress clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    ingress_tree.rst
IC2    fbwc_ingress clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    ingress_tree.rst
IC3    fbwc_ingress clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    ingress_tree.rst
IC4    fbwc_ingress clock tree    24           +0.3      0.0        +6.7       n/a      49.40%      51,978     2,624      ingress_tree.rst
IC5    fbwc_ingress clock tree    24           -1.4      -0.0021    +9.7       n/a      49.57%      52,116     2,785      ingress_tree.rst
IC6    fbwc_ingress clock tree    24           -1.4      -0.0021    +9.7       n/a      49.55%      52,093     2,767      ingress_tree.rst
IC7    fbwc_ingress clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    ingress_tree.rst
IG1    fbwc_ingress global route  24           -1.8      -0.0034    +5.7       0        49.83%      52,801     651        ingress_tree.rst
IG2    fbwc_ingress global route  24           -7.1      -0.0179    +6.5       0        49.79%      52,724     599        ingress_tree.rst
C8     fbwc_slice   clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    slice_tree.rst
C9     fbwc_slice   clock tree    24           -93.4     -3.76      -31.2      n/a      54.83%      18,505     0          slice_tree.rst
C10    fbwc_slice   clock tree    24           -92.1     -3.66      -35.3      n/a      55.27%      18,683     0          slice_tree.rst
G9     fbwc_slice   global route  24           -23.1     -0.21      -1.9       9        56.11%      20,154     1,519      slice_tree.rst
R9     fbwc_slice   detailed      24           not read  not read   not read   n/a      56.11%      20,154     0          slice_tree.rst
E12    fbwc_slice   final         24           +3.3      0.0        +1.5       n/a      56.14%      20,181     17         slice_tree.rst
C11    fbwc_slice   clock tree    24           -114.8    -1.93      -42.3      n/a      54.64%      18,285     0          slice_tree.rst
G11    fbwc_slice   global route  24           -20.2     -0.48      +2.6       7        55.76%      19,697     1,273      slice_tree.rst
G12    fbwc_slice   global route  24           -12.8     -0.13      -0.4       7        55.77%      19,701     1,273      slice_tree.rst
R11    fbwc_slice   detailed      24           not read  not read   not read   n/a      55.76%      19,697     0          slice_tree.rst
P9     fbwc_slice   placement     24           +0.5      0.0        -5.7       not read 52.52%      17,054     n/a        slice_tree.rst
C12    fbwc_slice   clock tree    24           -162.4    -3.57      -31.3      n/a      55.05%      18,552     0          slice_tree.rst
G13    fbwc_slice   global route  24           -20.5     -0.46      +2.7       4        56.06%      19,830     36         slice_tree.rst
R12    fbwc_slice   detailed      24           not read  not read   not read   n/a      56.06%      19,830     0          slice_tree.rst
IC8    fbwc_ingress clock tree    24           +0.1      0.0        +9.4       n/a      49.69%      52,400     3,037      ingress_tree.rst
IG3    fbwc_ingress global route  24           -12.5     -0.02      +5.8       0        50.23%      53,872     1,036      ingress_tree.rst
IC9    fbwc_ingress clock tree    24           +0.3      0.0        +6.1       n/a      49.59%      52,154     2,921      ingress_tree.rst
IG4    fbwc_ingress global route  24           -13.4     -0.04      +6.3       0        49.75%      52,546     375        ingress_tree.rst
H1     fbwc_top     clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    top_tree.rst
H2     fbwc_top     clock tree    24           -93.6     -0.46      -12.1      n/a      76.62%      14,459     0          top_tree.rst
H3     fbwc_top     placement     24           -72.1     -0.19      +8.6       0        76.46%      13,507     n/a        top_tree.rst
H4     fbwc_top     clock tree    24           stopped   not read   not read   n/a      not read    not read   stopped    top_tree.rst
H5     fbwc_top     clock tree    24           failed    not read   not read   n/a      not read    not read   not read   top_tree.rst
H6     fbwc_top     clock tree    24           -241.3    -16.15     -32.0      n/a      76.59%      14,164     0          top_tree.rst
H7     fbwc_top     global route  24           -132.2    -0.50      -4.7       22       76.70%      14,959     3          top_tree.rst
R13    fbwc_ingress detailed      24           not read  not read   not read   n/a      50.23%      53,872     0          ingress_tree.rst
E14a   fbwc_ingress routing ECO   24           stopped   not read   not read   n/a      not read    not read   0          ingress_tree.rst
E14    fbwc_ingress final         24           +0.9      0.0        +5.3       n/a      50.27%      53,910     0          ingress_tree.rst
E13    fbwc_slice   final         24           +8.3      0.0        +1.0       n/a      56.09%      19,853     0          slice_tree.rst
T6     fbwc_top     placement     24           -35.8     -0.07      +10.0      not read 76.46%      13,518     n/a        top_tree.rst
H8     fbwc_top     clock tree    24           -85.0     -7.41      -21.9      n/a      76.62%      14,443     0          top_tree.rst
G14    fbwc_top     global route  24           -67.8     -0.25      +9.7       9        76.72%      15,166     520        top_tree.rst
R14    fbwc_top     detailed      24           not read  not read   not read   n/a      76.72%      15,166     0          top_tree.rst
E15    fbwc_top     final         24           -71.1     -0.24      +5.0       n/a      76.74%      15,234     0          top_tree.rst
I3     fbwc_top     ir estimate   24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        top_tree.rst
T7     fbwc_top     placement     24           -35.8     -0.07      +10.0      not read 76.46%      13,518     n/a        top_tree.rst
H9     fbwc_top     clock tree    24           -145.4    -8.82      -19.3      n/a      76.64%      14,608     0          top_tree.rst
G15    fbwc_top     global route  24           -52.8     -0.16      +6.8       34       76.74%      15,502     685        top_tree.rst
R15    fbwc_top     detailed      24           not read  not read   not read   n/a      76.74%      15,502     0          top_tree.rst
E16    fbwc_top     final         24           -48.7     -0.13      +2.2       n/a      76.76%      15,577     1          top_tree.rst
E17    fbwc_top     wire stage    24           stopped   not read   not read   n/a      not read    15,581     0          top_tree.rst
E18    fbwc_top     final         24           -49.4     -0.13      +2.4       n/a      76.77%      15,581     0          top_tree.rst
E19    fbwc_slice   final         24           +8.3      0.0        +1.0       n/a      56.09%      19,853     0          signoff_runs.rst
E20    fbwc_ingress routing ECO   24           stopped   not read   not read   n/a      49.93%      52,951     not read   ingress_tree.rst
X22    fbwc_ingress patch (B)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X23    fbwc_ingress ECO edit (B)  24           -77.1     not read   +2.3       n/a      not read    54,151     0          revisions.rst
X24    fbwc_ingress ECO Vt (B)    24           -24.0     -0.07      +2.3       n/a      not read    54,151     0          revisions.rst
X25    fbwc_ingress repair (B)    24           +4.6      0.0        +2.3       n/a      not read    54,151     0          revisions.rst
X26    fbwc_ingress final (B)     24           +4.6      0.0        +2.3       n/a      not read    54,151     0          revisions.rst
X40    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        revisions.rst
X41    fbwc_slice   ECO edit (C)  24           stopped   not read   not read   n/a      not read    not read   n/a        revisions.rst
X47    fbwc_slice   ECO route (C) 24           stopped   not read   not read   n/a      not read    not read   n/a        revisions.rst
X44    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         466 added  n/a        revisions.rst
X49    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         456 added  n/a        revisions.rst
X50    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         473 added  n/a        revisions.rst
X51    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         491 added  n/a        revisions.rst
X52    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         361 added  n/a        revisions.rst
X45    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         361 added  n/a        revisions.rst
X53    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         402 added  n/a        revisions.rst
X54    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         401 added  n/a        revisions.rst
X55    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         392 added  n/a        revisions.rst
X56    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         680 added  n/a        revisions.rst
X57    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         357 added  n/a        revisions.rst
X58    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         357 added  n/a        revisions.rst
X42    fbwc_slice   bench (C)     24           n/a       n/a        n/a        n/a      n/a         16 of 16   n/a        revisions.rst
X43    fbwc_slice   bench (C)     24           n/a       n/a        n/a        n/a      n/a         16 of 16   n/a        revisions.rst
X46    fbwc_slice   bench (C)     24           n/a       n/a        n/a        n/a      n/a         16 of 16   n/a        revisions.rst
X48    fbwc_slice   bench (C)     24           n/a       n/a        n/a        n/a      n/a         16 of 16   n/a        revisions.rst
X60    fbwc_slice   ECO edit (C)  24           stopped   not read   not read   n/a      not read    not read   n/a        revisions.rst
X61    fbwc_ingress ECO edit (B)  24           stopped   not read   not read   n/a      not read    not read   n/a        revisions.rst
X62    fbwc_slice   ECO route (C) 24           stopped   not read   not read   n/a      not read    not read   n/a        revisions.rst
X63    fbwc_ingress ECO edit (B)  24           -20.3     -0.04      +1.0       n/a      not read    not read   0          revisions.rst
X64    fbwc_ingress ECO Vt (B)    24           -101.5    not read   +1.0       n/a      not read    not read   0          revisions.rst
X65    fbwc_ingress repair (B)    24           stopped   not read   not read   n/a      not read    not read   0          revisions.rst
X66    fbwc_ingress final (B)     24           +12.1     0.0        +2.3       n/a      50.37%      54,152     0          revisions.rst
X70    fbwc_slice   ECO route (C) 24           stopped   not read   not read   not read not read    not read   n/a        revisions.rst
X71    fbwc_slice   ECO route (C) 24           stopped   not read   not read   not read not read    not read   n/a        revisions.rst
X72    fbwc_slice   ECO route (C) 24           stopped   not read   not read   267      not read    not read   n/a        revisions.rst
X73    fbwc_slice   ECO route (C) 24           stopped   not read   not read   293      not read    378        n/a        revisions.rst
X74    fbwc_slice   ECO route (C) 24           -34.6     -1.68      +1.3       127      not read    378        n/a        revisions.rst
X75    fbwc_slice   ECO route (C) 24           +0.3      not read   +0.6       n/a      not read    378        n/a        revisions.rst
X76    fbwc_slice   repair (C)    24           stopped   not read   not read   n/a      not read    378        n/a        revisions.rst
X77    fbwc_slice   repair (C)    24           stopped   not read   not read   n/a      not read    378        n/a        revisions.rst
X78    fbwc_slice   ECO route (C) 24           stopped   not read   not read   not read not read    not read   n/a        revisions.rst
E21    fbwc_slice   final         24           +8.3      0.0        +1.0       n/a      56.09%      19,853     0          signoff_runs.rst
A1     fbwc_ingress simulation    24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        allocator.rst
A2     fbwc_ingress simulation    24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        allocator.rst
A3     fbwc_ingress simulation    24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        allocator.rst
IP2    fbwc_ingress placement     24           stopped   not read   not read   not read not read    not read   n/a        ingress_place.rst
IP3    fbwc_ingress placement     24           stopped   not read   not read   not read not read    not read   n/a        ingress_place.rst
IP4    fbwc_ingress placement     24           +0.6      0.0        +0.6       0        57.03%      59,311     n/a        ingress_place.rst
E22    fbwc_ingress final         24           +5.6      0.0        +2.9       0        60.20%      66,828     1,509      ingress_tree.rst
X79    fbwc_slice   ECO route (C) 24           stopped   not read   not read   not read not read    389        n/a        revisions.rst
X80    fbwc_ingress patch (B)     24           n/a       n/a        n/a        n/a      n/a         306        n/a        revisions.rst
E24    fbwc_ingress wire stage    24           +5.5      0.0        +0.9       n/a      60.22%      66,842     0          ingress_tree.rst
E23    fbwc_top     final         24           -44.3     -0.10      +3.5       n/a      76.81%      16,197     not read   top_tree.rst
IC10   fbwc_ingress clock tree    24           -3.1      not read   +7.4       n/a      not read    not read   4,246      ingress_tree.rst
A4     fbwc_ingress simulation    24           n/a       n/a        n/a        n/a      n/a         n/a        n/a        allocator.rst
IP5    fbwc_ingress placement     24           +0.2      0.0        +4.6       not read 56.99%      59,231     n/a        ingress_place.rst
X81    fbwc_ingress final (B)     24           -15.5     not read   +0.9       n/a      60.29%      66,969     not read   revisions.rst
E25    fbwc_ingress final         24           +2.1      0.0        +1.2       n/a      60.32%      66,889     not read   ingress_tree.rst
E26    fbwc_ingress final         24           -242.6    -6.16      -27.8      n/a      60.33%      66,904     not read   ingress_tree.rst
IC11   fbwc_ingress clock tree    24           +0.1      not read   +5.6       n/a      not read    not read   not read   ingress_tree.rst
X82    fbwc_ingress final (B)     24           -31.7     -0.58      +1.2       n/a      60.34%      66,872     not read   revisions.rst
E27    fbwc_ingress final         24           +3.3      0.0        -0.9       0        60.26%      66,689     not read   ingress_tree.rst
E28    fbwc_top     final         24           -52.7     not read   +2.0       38       76.83%      16,236     269        top_tree.rst
E29    fbwc_ingress final         24           +17.4     0.0        +1.8       n/a      60.27%      66,691     2          ingress_tree.rst
X83    fbwc_ingress patch (B)     24           stopped   not read   not read   n/a      n/a         453        n/a        revisions.rst
X84    fbwc_slice   ECO route (C) 24           stopped   not read   not read   n/a      not read    411        n/a        revisions.rst
E30    fbwc_slice   final         24           +8.3      0.0        +1.0       n/a      56.09%      19,853     not read   signoff_runs.rst
E31    fbwc_ingress ECO route     24           +20.0     0.0        +2.4       0        60.32%      66,914     2          ingress_tree.rst
X85    fbwc_slice   ECO route (C) 24           +12.6     0.0        +1.0       n/a      not read    411        n/a        revisions.rst
X86    fbwc_ingress patch (B)     24           n/a       n/a        n/a        n/a      n/a         453        n/a        revisions.rst
X87    fbwc_ingress patch (B)     24           n/a       n/a        n/a        n/a      n/a         292        n/a        revisions.rst
X88    fbwc_ingress patch (B)     24           n/a       n/a        n/a        n/a      n/a         292        n/a        revisions.rst
X90    fbwc_slice   global route  24           n/a       n/a        n/a        42, 15   n/a         n/a        n/a        revisions.rst
X91    fbwc_slice   ECO route (C) 24           -56.8     -4.37      -1.1       141      not read    396        0          revisions.rst
X92    fbwc_slice   ECO route (C) 24           stopped   not read   not read   141      not read    396        n/a        revisions.rst
E32    fbwc_slice   final         24           +8.3      0.0        +1.0       n/a      56.09%      19,853     not read   signoff_runs.rst
E33    fbwc_ingress wire pass 2   24           +3.7      0.0        -0.9       0        60.26%      66,689     not read   ingress_tree.rst
X93    fbwc_slice   patch (C)     24           n/a       n/a        n/a        n/a      n/a         391        n/a        revisions.rst
X94    fbwc_ingress ECO edit (B)  24           +20.1     0.0        -14.1      n/a      n/a         332        3          revisions.rst
E34    fbwc_ingress final         24           +1.8      0.0        +2.3       0        60.28%      66,771     not read   ingress_tree.rst
X95    fbwc_ingress patch (B)     24           n/a       n/a        n/a        n/a      n/a         292        n/a        revisions.rst
E35    fbwc_ingress final         24           +2.5      0.0        +3.0       0        60.28%      66,772     not read   ingress_tree.rst
====== ============ ============= ============ ========= ========== ========== ======== =========== ========== ========== =====================
