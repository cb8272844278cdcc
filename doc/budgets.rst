Port budgets
============

The slice is timed alone, so every one of its ports carries a budget: the part
of the cycle that the top uses on the far side of the pin. The slice must meet
its paths with the rest, and the top is then closed with the slice's timing
views. Both levels count port delays from the mean clock arrival at their own
registers, so the two sides of a pin add up to one cycle less the setup
uncertainty (970 ps at 1.0 GHz).

Delay figures
-------------

The figures below are read from the ASAP7 Liberty at SS (0.63 V, 100 C) with
the 5% late derate applied. The top places RVT cells first, so its wires are
budgeted in RVT.

=============================================== ========
item                                            ps
=============================================== ========
DFFHQNx1 clock to output (RVT, LVT)             88, 66
BUFx4 driving 50 um of M6 (8.8 fF, 0.6 kOhm)    63
150 um of buffered M6/M7 (RVT)                  200
150 um of buffered M6/M7 (LVT)                  144
flip-flop setup                                 30
clock skew against the mean arrival             50
=============================================== ========

The skew figure is half of the 100 ps allowed for flop skew across the
hierarchy. The spine buffers each slice net next to the pin, so every slice
port is driven by a BUFx2_ASAP7_75t_R and loaded with 5 fF, as the block ports
are.

Slice ports that face the spine
-------------------------------

The slice sits in a column beside the spine with its signal pins on the east
edge. The crossbar arbitration and the merge sit at mid-height in the spine,
and the farthest slice pins are about 140 um from them, so we budget 150 um of
buffered wire. Every slice output comes from a flip-flop, and every input goes
to flip-flops through a little logic.

An input is launched by a spine register. The spine may put a few gates after
that register (the merge's grant on ``dr_ready``, the credit pulses):

===================================== ======
term                                  ps
===================================== ======
spine register clock to output        88
spine logic after the register        100
150 um of wire to the slice pin       200
launch skew                           50
total                                 438
budget (45% of the cycle)             450
===================================== ======

The slice keeps 520 ps from the pin to its register, for the input buffer, its
own wire from the east edge and the little logic before the setup time.

An output is captured by a spine register after real logic (the VOQ write
select from ``qo_dest``, the merge's round-robin over the eight ``dr_valid``):

===================================== ======
term                                  ps
===================================== ======
150 um of wire to the spine           200
spine logic before the register       250
setup                                 30
capture skew                          50
total                                 530
budget (55% of the cycle)             550
===================================== ======

The slice keeps 420 ps for its clock to output and the wire to the east edge,
which is about 200 ps.

The chain inputs ``scan_in`` are the exception among the inputs. They come
straight from the block's west edge, up to 350 um (about 440 ps) from the
farthest slice pin, so they get 55% of the cycle.

Feature bus
-----------

The feature bus has one flip-flop in each slice, and the path from one slice's
flop to the next crosses a partition height and a channel in one cycle. The
budgets at ``ft_in`` and ``ft_out`` are both 600 ps, so the slice keeps 370 ps
on each side of its flop. At the top, flop to flop then takes at most 370 ps in
the upper slice, about 20 ps in the 10 um channel, and 370 ps in the lower
slice, which is 760 ps against 970.

The same budgets hold at the block edges, where the port buffer and the 5 um
strip add about 40 ps. An ``ft_in`` bit that arrives 500 ps after the clock
(the specification's budget) reaches the first slice at 540 ps, inside its 600.
The last slice's ``ft_out`` reaches the port by 410 ps, inside the 470 ps that
a 500 ps output budget leaves.

Inside the slice, ``ft_in`` enters on the north edge and crosses the SRAM row
on M5, 42 um with no buffer, and the flop drives ``ft_out`` across the 42 um
logic region to the south edge. Both are near 100 ps, well inside 370.

Hold
----

Every slice input has a minimum delay of 0, so the slice holds its own inputs
against data that changes at the mean clock arrival.

The feed flops of neighbouring rows hang off different taps of the H-tree, and
their hold is at risk at FF with OCV. The flop below can be clocked up to 60 ps
after the one above: 25 ps of tap spread, 25 ps of 5% OCV on the 250 ps of tree
inside each partition, and 10 ps on the unshared ends of the H-tree. ``ft_out``
therefore has a minimum output delay of -60 ps, and the slice holds it for 60
ps past the mean clock arrival.

Budget table
------------

================================================================ ===== ===== ===== ======
ports                                                            dir   max   min   shift
================================================================ ===== ===== ===== ======
``rst_n``, ``seq_*``, ``scan_en``, ``scan_mode``                 in    450   0     4,500
``ins_valid``, ``ins_coord``, ``ins_index``, ``ins_window``      in    450   0     4,500
``qo_credit``, ``qi_valid``, ``qi_marker``, ``qi_data``          in    450   0     4,500
``dr_ready``                                                     in    450   0     4,500
``scan_in``                                                      in    550   0     5,500
``ft_in``                                                        in    600   0     6,000
``st_*``, ``ins_credit``, ``qi_credit``, ``scan_out``            out   550   0     5,500
``qo_valid``, ``qo_marker``, ``qo_dest``, ``qo_data``            out   550   0     5,500
``dr_valid``, ``dr_data``, ``dr_lanes``, ``dr_offset``           out   550   0     5,500
``dr_last``                                                      out   550   0     5,500
``ft_out``                                                       out   600   -60   6,000
================================================================ ===== ===== ===== ======

Times are in ps. Shift mode keeps the same share of its 10 ns cycle, and the
minimum delays stay as they are.

Block ports
-----------

The block ports take the specification's budgets in the functional mode: 400 ps
on the voxel stream, 450 ps on the rulebook stream, 500 ps on the feature bus at
both edges and 5 ns on APB against ``pclk``. Each minimum is 0. The
specification gives no budget for the scan ports, so we set 50 ps on
``scan_in`` and 100 ps on ``scan_out``. The wire to the farthest slice then
fits inside the slice's own chain budgets, and the functional mode never shifts
the chains. In shift mode every data port, resets and APB included, is
sampled by the tester on ``clk`` with 2 ns of the 10 ns cycle.

Measured at the block ports by the top's sign-off in release 1.0, the make
signoff run at commit ``64ed41d`` (functional mode; estimates, on the
abstract SRAM models): the worst setup path of the whole top starts at an
input port, ``rb_ready`` into ``u_merge/u_beat1_gate/u_icg/ENA``, +3.1 ps at
SS against its 450 ps budget; the worst output setup is +149.7 ps at SS
(``ft_out[307]``, 500 ps budget) and the worst output hold +65.9 ps at FF
(``pslverr``, on ``pclk``). The sign-off report gives no worst input hold
apart from the internal paths (+1.2 ps at FF for the whole top). In shift
mode the worst output setup is +7.54 ns at SS (``scan_out[46]``).

Exceptions
----------

The constraints hold these exceptions, each with its reason beside it.

- ``scan_mode`` and ``scan_en`` are held by case analysis at 0 in the
  functional mode and at 1 in shift mode. The slice flow reads a third SDC
  that leaves both free at the functional clock, so that the shift paths get
  hold repair too.
- Paths between ``clk`` and ``pclk`` are bounded to 1,000 ps with
  ``-ignore_clock_latency``, and their hold checks are cut. Every such path
  goes through an ``rbb_sync`` handshake or carries a word that the handshake
  holds still.
- ``rst_n`` and ``presetn`` are asynchronous in the functional mode. They reach
  only the first stage of their ``rbb_reset_sync`` and are bounded to
  1,000 ps with their hold checks cut. In shift mode ``scan_mode`` bypasses
  the synchronisers, so the tester drives both resets on ``clk``.

There is no multicycle path and no false path inside one clock.

Measured slack at the ports
---------------------------

The worst slack of the paths through each group of the partition's ports, in
all eight placements, from ``make flat-timing`` on the final netlists of
release 1.0, the make signoff run at commit ``64ed41d`` (both levels from one
clean clone, with every instance's SPEF), written by ``make
port-slack-table``. In that run both levels are signed off (``SIGNOFF
PASS``) and flat timing passed in all four sessions. Every group with a timed
path has positive slack in every placement (``scan_en``, ``scan_mode`` and
``clk`` have none: constants in each mode, and the clock). The figures rest
on the abstract SRAM models and are estimates.

.. include:: port_slack.rst
