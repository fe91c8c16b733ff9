Run 25: the failing set at 1.000 ns
===================================

Before the first layout of the 1 GHz grade we timed release 1.1's final
layout with the grade's constraints. ``make failing-set`` reads the final
ECO database of run 24's layout (rebuilt unchanged at commit 4022550, the
same DEF) with sign-off's SS extraction, sets ``clk_smp`` to 1,000 ps,
and lists every functional setup endpoint at SS with less than 111 ps of
slack, the step from 1.111 to 1.000 ns. ``flow/path_families.py`` folds
lane, tally and bit indices and groups the endpoints by start and end
register.

.. code-block:: text

   endpoints: 2925 below 111 ps
   family                             endpoints  worst_ps  failing
   margin pair capture                       45     -56.8       45
   offset mix                                33     -56.5       14
   best-state search                         48     -46.7       48
   ACS recursion                            304     -40.7      212
   branch metrics into the ACS              347     -38.2      243
   branch-metric sum                       1722     -22.5       35
   configuration adders                     156      -9.9        1
   ACS winner decode                         48      32.1        0
   all                                     2925     -56.8      598

Twenty more families lie between +36 and +108 ps: the offset outputs into
the distance squares, the tally forward path into its SRAM, the status
ports (+58.7 and +61.0 ps), the survivor drain and the classifier's event
queue. None of them fails.

What the set shows
------------------

The worst end is not the recursion itself but the margin pair capture
(``path_metric`` to ``pair_one``), which adds the true state's AND-OR
select after the add and compare. The recursion (``path_metric`` to
``path_metric``, -40.7 ps) and the branch metrics entering it (-38.2 ps)
follow. The offset mix (``symbol`` to ``mix_b``, the cross-track weight's
product) is as bad as the pair capture, and the branch-metric sum and the
configuration adders are short by up to 22.5 ps. Six families fail, in
three units, so a plan for the ACS array alone leaves the offset mix and
the branch metrics short.

Release 1.1's layout was built for 1.111 ns. Synthesis at 900 MHz took
18.3% SLVT cells, and the layout's recovery left 6.74%, so every failing
family runs mostly in LVT and RVT cells. The SLVT cap is 32% of about
61,000 cells, about 19,400, and the branch metrics and ACS arrays of three
lanes hold about 34,000 cells, so SLVT on whole units cannot serve.

Plan for the first layout
-------------------------

Each family's paths are a chain of adders and compares inside one unit,
and their margins (23 to 57 ps) are the size of one LVT-to-SLVT step on a
third to a half of the path's cells. The first layout therefore sets
every family's fix by synthesis at the grade's period, with its 8% layout
derate, which chooses size and Vt cell by cell on the paths that need
them, and leaves the RTL's stage boundaries as they are. If a family
stayed short, its next step would be a stage boundary (offset mix, branch
metrics, configuration adders and best-state search are feed-forward), and
for the recursion and pair capture a restructured compare. Run 26 gives
the result.
