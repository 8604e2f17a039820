Release 1.2
===========

Release 1.2 is commit 5a2406d. It adds fill to the GDS of both levels and
applies the kit's density rules in both sign-off configurations (runs record
"Fill"). The databases are those of release 1.1: the run's DEF files are
identical to that run's, and so is every figure of timing, power and IR
drop. The run below built both levels from that commit in a clean worktree
with an empty build folder, judged them with the sign-off command and the
project's own checks, and then built the hand-off views.

The run
-------

======================  ==========================================================
item                    value
======================  ==========================================================
checkout                a new worktree at 5a2406d, nothing else in it; ``build``
                        a link to an empty folder
command                 ``make signoff CPUS=0-7 THREADS=8``, then ``make views
                        CPUS=0-7 THREADS=8``
time                    16:52:26 to 17:49:42 UTC on 2026-12-24 (57 min 16 s) for
                        ``make signoff``; 1 min 19 s for ``make views``
make signoff            exit 2: every step passed but ``make check-targets``,
                        whose one failed item is the top's utilization, listed
                        in signoff/pending
make views              exit 0; all 12 items of the model check passed
======================  ==========================================================

The sign-off command's figures equal those of release 1.1, so its record
left ``runs/signoff.csv`` unchanged. Two builds of each GDS, the fill run's
and this one, gave identical files.

Sign-off
--------

::

  SIGNOFF PASS ifp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ifp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The drc check ran the kit's main, extra and density rules on each level's
merged and filled GDS (820 s in the partition, 1,159 s at the top), with no
marker counted; lvs passed on the same files. Every other figure is that of
release 1.1 (runs record "Release 1.1"): setup +0.332 ns in the partition
and +0.482 ns at the top, hold +0.101 ns and +0.010 ns, IR drop 0.459% on
VDD and 0.492% on VSS summed over both levels.

Density in percent, as the deck reported it in this run:

=========  ===============  =========  ============
layer      ifp_partition    ifp_top    limits
=========  ===============  =========  ============
Activ      37.59            37.89      35 to 55
GatPoly    19.73            20.56      at least 15
Metal1     44.75            46.79      35 to 60
Metal2     39.12            43.56      35 to 60
Metal3     41.58            43.26      35 to 60
Metal4     38.29            38.66      35 to 60
Metal5     39.90            37.59      35 to 60
TopMetal1  43.07            45.13      25 to 70
TopMetal2  40.39            59.83      25 to 70
=========  ===============  =========  ============

Project checks
--------------

Every own check gave the figures of release 1.1, the antenna check read the
filled GDS, and all passed but the top's utilization:

====================  ======================================================================
check                 result
====================  ======================================================================
check-targets         partition: all met; top: utilization 23.3% placed against 62% fails
                      (listed), keep-outs, macros, pins, channels, chains and layers pass
check-rules           both levels pass: clock shapes off Metal4 and Metal5 0, padding 0,
                      reserved tracks 0 of 398 and 1,646
check-skew            pass at slow and fast (core_clk 0.343 and 0.153 ns)
check-flat-timing     pass in func and shift at slow and fast; between registers +0.100 ns
                      setup (func, slow) and +0.085 ns hold (fast)
check-antenna         0 markers at both levels on the filled GDS
bound-rules           the six bound rules fired in the resets and test_mode runs
bound-mutants         all nine patches caught, each at its own checker
equiv                 both final netlists equivalent to the RTL; equiv-selftest found its
                      changed gate in both proofs (exit 1 in 40 and 43 s)
fourstate             every control output known after reset, RTL and netlists
scan-shift            4 chains (3,404 flops) in the partition, 20 chains (16,259 flops)
                      at the top
route-all             the flow through detailed routing, as CI runs it
model check (views)   12 of 12 items pass, as in release 1.1
====================  ======================================================================

Magic's full rules
------------------

Magic's full rules, which the sign-off command runs only when asked, ran on
the partition's filled GDS of this run with
``signoff/ifp_partition_magic.toml`` (patience 4, ``--only drc``, 7 jobs on
CPUs 8 to 14), from 17:38:51 to 19:14:07 UTC::

  PASS  drc          3 of 3 items passed, 5692 s

The item ran the kit's 862 KLayout rules, Magic's full rules and the density
rules, with no marker. They were not run on the top, whose die is five times
the partition's (signoff/pending, ``decks_magic/ifp_top``).

Open items
----------

The open items stand in signoff/pending with their figures and causes: the
top's strip utilization, and Magic's full DRC rules at the top.

CI
--

``.ci/run`` passed at 2562bf1, whose flow, checks and configurations are
those of 5a2406d, in a second worktree on CPUs 0 to 7, started with an empty
environment but for the path (``env -i PATH=... HOME=``): 17:55:52 to
18:08:20 UTC (12 min 28 s). CI builds no GDS, so the fill is judged by
``make signoff`` alone.
