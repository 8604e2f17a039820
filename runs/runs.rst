Runs
====

Every run below was made with ``make`` on 8 threads pinned to CPUs 0-7 (the
trials marked as such on 7 threads, CPUs 8-14, in a scratch build folder).
Setup and hold are the worst slack at the slow and fast corners with 5% OCV,
from the flow's own timing unless the stage is a sign-off run, where setup is
that of the functional mode (the top's recovery misses in the shift mode are
listed in the records). Placement is
timed with ideal clocks. Overflow is the global router's count of tracks
over capacity, DRC the detailed router's violations or sign-off's DRC items,
and area the utilization of the standard cells (percent of the core less
macros and halos) at the last stage reached. Each row that decided something
has its record, named in the last column.

==================  ===============  ========  =======  ========  ==========  ==========  ========  =========================
level               stage reached    WNS (ns)  TNS      hold WNS  overflow    DRC         area      record
                                               (ns)     (ns)
==================  ===============  ========  =======  ========  ==========  ==========  ========  =========================
ifp_partition, two  placement        +0.357    0        -0.384    not routed  not routed  62.2      Lane count
lanes
ifp_partition, one  placement        +0.37     0        not       not routed  not routed  61.8      Lane count
lane                                                    timed
ifp_top             placement        -0.126    -0.508   -0.565    not routed  not routed  26.7      ifp_top placement
ifp_partition       global route     +0.421    0        +0.088    2,524       not routed  not       ifp_partition routing
                    (adjusted                                                             counted
                    layers)
ifp_partition       detailed route   +0.388    0        +0.058    0           0           59.3      ifp_partition routing
ifp_top, 66 rows,   global route     not       not      not       608 nets,   not routed  not       ifp_top routing
abutted             (fails)          timed     timed    timed     554 tracks              counted
ifp_top, 84 rows,   detailed route   not       not      not       0           6,957       not       ifp_top routing
north-facing        (stopped)        timed     timed    timed                             counted
buffer
ifp_top, no         detailed route   not       not      not       0           1,368       not       ifp_top routing
diodes              (stopped)        timed     timed    timed                             counted
ifp_top, buffer     global route     not       not      not       281 nets,   not routed  not       ifp_top routing
facing south        (fails)          timed     timed    timed     126 tracks              counted
ifp_top, pins off   detailed route   +0.316    0        +0.045    0           0           23.9      ifp_top routing
the straps
ifp_top, 74 rows,   global route     not       not      not       491 nets,   not routed  not       ifp_top routing
trial               (fails)          timed     timed    timed     398 tracks              counted
ifp_partition       sign-off         +0.450    0        +0.074    0           0           59.3      Sign-off, first run
ifp_top             sign-off         -0.413    -1.349   +0.059    0           41          23.9      Sign-off, first run
ifp_partition       sign-off (PASS)  +0.374    0        +0.083    0           0           not       Sign-off, later runs
                                                                                          counted
ifp_top             sign-off         -0.038    -0.038   +0.061    0           0           not       Sign-off, later runs
                                                                                          counted
ifp_partition,      detailed route   +0.214    0        +0.047    0           0           59.8      ifp_partition routing
final
ifp_top, final      detailed route   +0.591    0        +0.032    0           0           25.7      ifp_top routing
ifp_partition,      sign-off (PASS)  +0.276    0        +0.057    0           0           59.8      Sign-off, later runs
final
ifp_top, final      sign-off (OPEN)  +0.337    0        +0.029    0           0           25.7      Sign-off, later runs
ifp_partition, 334  detailed route   +0.389    0        +0.064    0           0           61.9      Outline at 5:2
rows
ifp_top, 5:2        detailed route   +0.559    0        +0.044    9 edges     0           25.1      Outline at 5:2
ifp_top, strip      global route     not       not      not       294 nets,   not routed  not       Top strip height
66 rows, trial      (fails)          timed     timed    timed     118 tracks              counted
ifp_top, strip      detailed route   +0.390    0        +0.065    11 edges    46          27.5      Top strip height
74 rows, channel    (stopped)        (groute)           (groute)
cleared
ifp_top, strip      detailed route   +0.433    0        -0.014    1 edge      79          25.1      Top strip height
80 rows, channel    (stopped)        (groute)           (groute)
cleared
ifp_top, strip      detailed route   +0.477    0        +0.019    0 edges     24,121      23.8      Top strip height
84 rows, channel    (stopped)        (groute)           (groute)
cleared
ifp_partition,      detailed route   +0.321    0        +0.073    0           0           61.9      Clock nets on Metal4 and
clock layers                                                                                        Metal5
ifp_top, clock      detailed route   +0.503    0        +0.060    not read    0           not       Clock nets on Metal4 and
layers                                                                                    counted   Metal5
ifp_partition,      sign-off (PASS)  +0.202    0        +0.090    0           0           61.9      Release 1.0 (first
0978286                                                                                             attempt)
ifp_top, 0978286    sign-off (PASS)  +0.542    0        +0.066    not read    0           25.1      Release 1.0 (first
                                                                                                    attempt)
ifp_partition,      sign-off (PASS)  +0.319    0        +0.101    0           0           61.9      Release 1.0
release 1.0
ifp_top, release    sign-off (PASS)  +0.425    0        +0.060    9 edges     0           25.6      Release 1.0
1.0
ifp_partition,      sign-off (PASS)  +0.332    0        +0.101    0           0           61.9      Release 1.1
release 1.1
ifp_top, release    sign-off (PASS)  +0.482    0        +0.010    15 edges    0           25.8      Release 1.1
1.1
ifp_partition,      sign-off (PASS)  +0.332    0        +0.101    0           0           61.9      Release 1.2, Fill
release 1.2
ifp_top, release    sign-off (PASS)  +0.482    0        +0.010    15 edges    0           25.8      Release 1.2, Fill
1.2
ifp_partition,      sign-off (PASS)  +0.332    0        +0.101    0           0           61.9      Release 1.3
release 1.3
ifp_top, release    sign-off (PASS)  +0.482    0        +0.068    15 edges    0           25.8      Release 1.3
1.3
ifp_partition,      sign-off (PASS)  +0.367    0        +0.093    0           0           63.5      Release 1.4
release 1.4
ifp_top, release    sign-off (PASS)  +0.662    0        +0.061    3 edges     0           27.1      Release 1.4
1.4
ifp_top, release    sign-off (PASS)  +0.526    0        +0.061    3 edges     0           27.1      Release 1.5
1.5 (revision
0x02, metal only)
ifp_partition,      sign-off (PASS)  +0.257    0        +0.099    0           0           62.4      Power recovery
334 rows, clock
gates (stopped)
ifp_partition,      detailed route   +0.393    0        +0.080    0           0           63.6      Release 2.0
331 rows, trial
ifp_partition,      sign-off (PASS)  +0.219    0        +0.099    0           0           63.6      Release 2.0
release 2.0
ifp_top, release    sign-off (PASS)  +0.415    0        +0.072    5 edges     0           26.0      Release 2.0
2.0
ifp_partition,      sign-off (PASS)  +0.092    0        +0.100    0           0           63.7      The 140 MHz grade
140 MHz trial 7
ifp_top, 140 MHz    sign-off (PASS)  +0.201    0        +0.082    not         0           not       The 140 MHz grade
trial 7                                                           counted                 counted
ifp_partition,      sign-off (PASS)  +0.626    0        +0.100    0           0           63.7      Release 3.0
release 3.0, 130
MHz
ifp_partition,      sign-off (PASS)  +0.092    0        +0.100    0           0           63.7      Release 3.0
release 3.0, 140
MHz
ifp_top, release    sign-off (PASS)  +0.711    0        +0.085    9 edges     0           26.2      Release 3.0
3.0, 130 MHz
ifp_top, release    sign-off (PASS)  +0.177    0        +0.085    9 edges     0           26.2      Release 3.0
3.0, 140 MHz
ifp_top_2x2, 88     detailed route   -0.047    -0.065   +0.057    8 edges     0           66.7      Derivative strip
rows, first trial
ifp_top_2x2, 90     routed ECO       +0.276    0        +0.091    not         0           66.1      Derivative strip
rows                                                              counted
ifp_top_2x2, 91     detailed route   not       not      not       not         20          not       Derivative strip
rows                (fails)          timed     timed    timed     counted                 counted
ifp_top_2x2, 92     routed ECO       +0.116    0        +0.089    144 edges   0           63.8      Derivative strip
rows
ifp_top_2x2, 93     routed ECO       +0.084    0        +0.084    not         0           62.2      Derivative strip
rows                                                              counted
ifp_top_2x2,        sign-off (PASS)  +0.663    0        +0.080    144 edges   0           63.8      Release 3.1
release 3.1, 130
MHz
ifp_top_2x2,        sign-off (PASS)  +0.129    0        +0.080    144 edges   0           63.8      Release 3.1
release 3.1, 140
MHz
ifp_top, release    sign-off (PASS)  +0.616    0        +0.068    4 edges     0           26.4      Release 3.2
3.2, 130 MHz
ifp_top, release    sign-off (PASS)  +0.082    0        +0.068    4 edges     0           26.4      Release 3.2
3.2, 140 MHz
ifp_top_2x2,        sign-off (PASS)  +0.795    0        +0.055    39 edges    0           63.2      Release 3.2
release 3.2, 130
MHz
ifp_top_2x2,        sign-off (PASS)  +0.261    0        +0.055    39 edges    0           63.2      Release 3.2
release 3.2, 140
MHz
ifp_top, release    sign-off (PASS)  +0.566    0        +0.059    3 edges     0           26.4      Release 3.3
3.3, 130 MHz
ifp_top, release    sign-off (PASS)  +0.032    0        +0.059    3 edges     0           26.4      Release 3.3
3.3, 140 MHz
ifp_top_2x2,        sign-off (PASS)  +0.619    0        +0.062    69 edges    0           63.3      Release 3.3
release 3.3, 130
MHz
ifp_top_2x2,        sign-off (PASS)  +0.085    0        +0.062    69 edges    0           63.3      Release 3.3
release 3.3, 140
MHz
ifp_top_2x2,        detailed route   not       not      not       129 edges   74,377      not       Release 3.4
release 3.4 RTL,    (fails)          timed     timed    timed                             counted
density 0.70
ifp_top_2x2, band   sign-off (PASS)  +0.148    0        +0.062    63 edges    0           64.8      Release 3.4
below buffer,
5661ae3, 140 MHz
ifp_top, release    sign-off (PASS)  +0.603    0        +0.060    9 edges     0           26.6      Release 3.4
3.4, 130 MHz
ifp_top, release    sign-off (PASS)  +0.069    0        +0.060    9 edges     0           26.6      Release 3.4
3.4, 140 MHz
ifp_top_2x2,        sign-off (PASS)  +0.694    0        +0.066    114 edges   0           64.0      Release 3.4
release 3.4, 130
MHz
ifp_top_2x2,        sign-off (PASS)  +0.160    0        +0.066    114 edges   0           64.0      Release 3.4
release 3.4, 140
MHz
==================  ===============  ========  =======  ========  ==========  ==========  ========  =========================
