Revision eco1120 at the bank: two timing ECO rounds at 892.9 ps
=================================================================

The revision starts from the base's routed bank, the database that the
base's ECO round left before fill (``bank-eco-2``, signed off with SIGNOFF
PASS), and closes the core clock at 892.9 ps. Every port budget of the bank
keeps its percentage, because the SDC derives them from the period. The
rounds are those of the base's ECO stage (``flow/eco.tcl``), run with
``make LEVEL=occ_bank REVISION=eco1120``, whose settings are in
``eco/eco1120.mk``. The netlist, clock tree, macros and pins stay as they
were, and only sizing, threshold swaps and hold buffers are used.

First attempt (eco1120-bank-1)
------------------------------

One round sized setup toward 892.9 ps itself. The repair session read +1.0
ps with estimates on the nets that it changed, and the routed and extracted
result read -6.5 ps (TNS -24.5 ps), so the estimate was 7.5 ps optimistic::

    round 1 after setup sizing: setup WNS 1.0 ps, TNS 0.0 ps (SS); hold WNS 8.5 ps (SS), 0.4 ps (FF)
    round 1 cells: added 10, resized 7, moved 0 (0.08% of 20743 instances), removed 0
    round 1 after: setup WNS -6.5 ps, TNS -24.5 ps (SS); hold WNS 9.2 ps (SS), 0.4 ps (FF)

Second attempt (eco1120-bank-2)
-------------------------------

The rounds now size toward 878 ps, about twice the error seen, and a second
round starts from the first one's extraction. In round 1 the sizing toward
878 ps brought hold at FF to -6.7 ps, and the hold repair that follows
brought it back to +4.0 ps before the route.

=====  ==============  ==============  ==============  ===============  =======  =======  =====  =========
round  setup WNS, SS   setup TNS, SS   hold WNS, SS    hold WNS, FF     added    resized  moved  touched
=====  ==============  ==============  ==============  ===============  =======  =======  =====  =========
start  -15.0 ps        -124.2 ps       +8.5 ps         +0.4 ps          n/a      n/a      n/a    n/a
1      +5.1 ps         0.0 ps          +9.1 ps         +0.4 ps          14       34       0      0.23%
2      +4.6 ps         0.0 ps          +9.2 ps         +0.7 ps          2        2        0      0.25%
=====  ==============  ==============  ==============  ===============  =======  =======  =====  =========

Figures after each round are from its routed database and extraction. The
last row is the final database with fill (``reports/final.txt``). The share
counts all rounds together against the 20,743 instances of the start,
taps and end caps included. The router kept no violation in either round,
and neither round stopped on a pin without access (DRT-1231). Round 1 took
about 31 minutes and round 2 about 34 at six threads, most of it in the
router.

The hold margin at FF is the same path as in the base (+0.4 ps there, +0.7
ps here), a scan input between queue entry registers. Flat timing was not
run on the revision, so the few picoseconds that the top's context costs
a bank are not checked for it.

Sign-off
--------

``signoff run signoff/occ_bank-eco1120.toml -j 4 --record`` gives SIGNOFF
PASS with 29 checks passing (antenna, rebuilt, levels, faults and record not
applicable). The frozen check found no change of logic, pins, outline or
clock tree against the base's final database, and the revision's goals
pass. The first run failed on power, whose workload ran at the base period,
and was stopped; the configuration now passes the bench 0.8929 ns.

=========================================  ================================
figure                                     eco1120-bank-2 in sign-off
=========================================  ================================
core period                                892.9 ps (goal at most 892.9)
setup slack, func, SS / FF                 +5.4 ps / +47.8 ps
hold slack, func, SS / FF                  +9.2 ps / +0.7 ps
cells added / resized / moved / removed    16 / 36 / 1 / 0
disturbance                                0.31% of 17,195 (goal 3%)
port register skew, SS                     37.5 ps (46.3)
clock slew at TT                           50.2 ps (60)
static IR drop                             0.31%
power on the workload at 892.9 ps          55.3 mW
=========================================  ================================

The sign-off counts one cell as moved where the rounds' own count gave none,
and counts against the placed cells without taps and end caps, so its share
is a little above the rounds' 0.25%.

Not done
--------

- The rounds use the bank's own port budgets at the new period, and not the
  top's extracted arrivals at each copy's pins, because the top has no
  routed database of the revision.
- The top's revision has not been built.
