Run 31: release 2.2's release recipe on a replaced machine, and the drop analysis's own checks
=============================================================================================

The machine that ran runs 28 to 30 was replaced by a new one of the same kind (Debian 13.6,
15 cores, 47 GB, the same versions of the synthesis, layout, simulation and equivalence tools
as ``tools/README.rst`` lists, sign-off command 1.6d). This run makes release 2.2's whole
release recipe again on it, from a clean clone of commit 63a88b0, whose changes since f505f37
are documents only, and then runs the drop analysis's own checks, which runs 29 and 30 had
left out, on the release's layout.

Release recipe
--------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone with an empty ``build/`` at 8
threads, from 2026-12-25T23:41:24 UTC, with the folder of the specification's locked limits
beside the clone, as CI has it, so that sign-off's lock check applied (runs 28 and 30 ran
without it, where that check is not applicable). CI of the same commit ran beside the first
26 minutes. The run ended with exit 0 after 5,743 s::

    signoff: every tool and module found, 46 GB of memory available
    router check: PASS
    random-start reset: 32 of 32 seeds passed, 157 s
    gate activity: 10 of 10 runs passed, 37 s
    PASS  lock         3 of 3 items passed, 1 s
    SIGNOFF PASS mulloway_acq: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         2 of 2 items passed, 1 s
    SIGNOFF PASS mulloway_acq_150: 31 passed; not applicable: frozen, levels, faults

=============================  =========================
step                           finished (UTC)
=============================  =========================
layout (GDS)                   23:46:08
view parasitics check          23:54:06
sign-off, 130 MHz              00:20:14
sign-off, 150 MHz              00:47:44
droop estimate, both grades    00:48:20
drop, drop timing, views       01:17:07
=============================  =========================

The routed DEF equals runs 28 and 30's (SHA-256 ``8273e9ca875f3183...``). The figures below
were read from both sign-off reports and equal run 28's; the record check passed 17 of 17
items at each grade.

===============================  ==========================  ==========================
figure (sign-off)                130 MHz                     150 MHz
===============================  ==========================  ==========================
workload power                   85.97 mW                    99.05 mW
setup func slow/typ/fast (ns)    +1.306 / +2.184 / +2.456    +0.407 / +1.672 / +1.944
hold func slow/typ/fast (ns)     +0.261 / +0.149 / +0.085    +0.261 / +0.149 / +0.085
shift setup slow / hold fast     +12.716 / +0.085            +12.716 / +0.085
static IR, VDD                   0.045%                      0.051%
lines / branches                 97.3% / 91.6%               97.3% / 91.6%
===============================  ==========================  ==========================

Of the drop analysis, the worst cell of each case was read and equals run 29's: the average
cycle 23.60 mV (130 MHz) and 23.44 mV (150 MHz) at lane 2's ``decayed_u3[18]``, every gate
open 30.78 and 30.59 mV, scan shift with half and all of the flip-flops toggling 110.21 and
216.61 mV, and the chip case 49.76 mV (spine, 130 MHz) and 45.86 mV (lane 0, 150 MHz). The
timing with the drop's every-gate case gives +1.101 ns (130 MHz) and +0.315 ns (150 MHz) of
setup at the slow corner, as in run 29. The other lines of these reports were not compared.
The supply current views and decap table that the run wrote equal the committed ones byte for
byte.

The summed resident memory of all processes on the machine, sampled every 10 s, peaked at
31.6 GB at 00:11:38, in the 130 MHz sign-off after CI had ended. The sum counts pages that
processes share once for each process, so it is not comparable with run 30's 16.1 GB.

CI
--

``.ci/run`` of commit 63a88b0 from a clean clone, with only PATH in the environment and an
empty HOME, passed in 26 min 11 s (1,571 s) beside the release run. After the stopped-clock
reset bench (``make reset-clear``) and its fault run joined CI, CI of commit d68c33f passed
alone in 28 min 10 s (1,690 s); that commit changes no design, constraint or layout file.

Drop analysis's own checks
--------------------------

``make drop-checks`` ran in the release's build at 150 MHz (``DROP_PERIOD_NS=6.667``, the
150 MHz sign-off's power; 562 s) and then at 130 MHz (615 s). It solves the average cycle
again with the rail nodes at half the step (3.78 um for 7.56 um), with 5 ps time steps for
10 ps, without the decap cells, with the TopMetal1 straps at x 137 um cut, and with the cuts'
resistance raised 1.37 times, and fails where halving a step changes a region's worst droop
by more than 10% or where a harder case lowers it. Both grades passed::

   130 MHz
   region    base mV half step  change    5 ps  change  no decap strap cut  hot cuts
   lane 0      17.97     18.26    1.6%   18.05    0.5%     17.99     27.53     23.12
   lane 1      16.15     16.93    4.8%   16.24    0.6%     16.21     16.15     20.63
   lane 2      23.60     24.46    3.6%   23.65    0.2%     23.88     23.60     28.85
   lane 3      17.56     17.63    0.4%   17.68    0.7%     17.76     17.56     22.01
   lane 4      14.73     14.77    0.2%   14.87    0.9%     14.98     24.00     19.25
   lane 5      15.14     14.90   -1.5%   15.17    0.2%     15.27     15.14     18.86
   lane 6      21.18     21.85    3.2%   21.34    0.8%     21.33     21.18     25.67
   lane 7      17.01     16.58   -2.5%   17.07    0.3%     17.13     17.01     22.13
   spine        8.81      9.12    3.4%    8.88    0.7%      8.81      9.07     10.98
   scorer       6.33      6.33    0.1%    6.37    0.6%      6.35      6.33      7.48
   all checks pass

   150 MHz
   region    base mV half step  change    5 ps  change  no decap strap cut  hot cuts
   lane 2      23.44     24.31    3.7%   23.50    0.3%     23.74     23.44     28.67
   lane 6      21.06     21.73    3.2%   21.23    0.8%     21.22     21.06     25.52
   spine       13.19     12.82   -2.8%   13.27    0.6%     13.28     13.19     15.77
   all checks pass

(150 MHz: the other lanes lie within 0.2 mV of their 130 MHz figures.)

The checks pass, but at half the rail step the average cycle misses the budget in lane 2:
``decayed_u2[9]`` reaches 24.46 mV at 130 MHz and 24.31 mV at 150 MHz, 2 cells over. The
margin of the average cycle at the analysis's own step (0.40 and 0.56 mV) is smaller than
the step's own error there (3.6%), so the average cycle's pass does not hold at a finer mesh.
Without decap lane 2 rises by only 0.3 mV: the rail's resistance to its far stack, not the
charge at hand, sets the drop there. The cuts at 1.37 times their resistance put lane 2 at
28.85 mV.

Not run
-------

The traced worst cycles (``make drop-cycles``), the scan shift toggle shares
(``make drop-shift-fractions``), the data-pin arrival case and the other testbench runs'
traces, which run 29 made on the same layout or left out, were not run again here.
