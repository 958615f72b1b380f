.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

====================
Terebellum-FBWC Runs
====================

The runs that decided something are listed in the following table, failed
ones too. Slack is at SS (setup) and FF (hold) with ideal clocks, since no
level has a clock tree yet. Overflow is the global router's, run after
placement for the estimate. DRC is not yet counted on any run. Each run has a
record in this folder.

====== ============ ============= ============ ========= ========== ========== ======== =========== ========== =====================
Run    Level        Stage reached RESIDENT     WNS (ps)  TNS (ns)   Hold (ps)  Overflow Util.       Cells      Record
====== ============ ============= ============ ========= ========== ========== ======== =========== ========== =====================
S1     every level  synthesis     32           n/a       n/a        n/a        n/a      n/a         126,093    synth_first.rst
S2     fbwc_slice   synthesis     24           n/a       n/a        n/a        n/a      n/a         15,716     synth_first.rst
P1     fbwc_slice   placement     24           -114.0    -189.9     not read   not read 52.40%      16,705     slice_place.rst
P2     fbwc_slice   placement     24           +12.2     0.0        -10.8      0        52.28%      16,612     slice_place.rst
P3     fbwc_ingress placement     24           -208.4    not read   -8.3       0        46.68%      43,178     ingress_place.rst
P4     fbwc_ingress placement     24           +3.9      0.0        -8.7       0        46.49%      42,915     ingress_place.rst
T1     fbwc_top     placement     24           -202.2    -0.7       not read   0        76.67%      12,278     top_place.rst
S3     partitions   synthesis     24           n/a       n/a        n/a        n/a      n/a         58,552     synth_first.rst
P5     fbwc_slice   placement     24           +0.5      0.0        -10.8      0        52.09%      16,573     slice_place.rst
P6     fbwc_ingress placement     24           -0.6      -0.0006    -8.4       0        46.73%      46,300     ingress_place.rst
T2     fbwc_top     placement     24           +27.5     0.0        -6.5       0        76.32%      12,362     top_place.rst
====== ============ ============= ============ ========= ========== ========== ======== =========== ========== =====================
