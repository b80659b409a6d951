.. =============================================================================
.. rxfe_skew_1.rst : partition clock pins balanced to the top's registers
.. =============================================================================

==================
rxfe Skew, Run 1
==================

1 Run
=====

Each layout below is ``make rxfe.views THREADS=8`` in the working folder,
with the partition built from the same commit. Skew and flat timing were
judged with ``make check-skew`` and ``make check-flat-timing`` on the
flow's own routed netlists and its extraction of each level (the routed
views' SPEF at three corners) in place of sign-off's, so that a layout
could be judged in a minute. The release run rxfe_release_2 then gave the
sign-off figures (``runs/rxfe_release_2.rst``).

2 Cause
=======

``check-skew`` failed on rxfe_release_1 with 57 clk port registers more
than 300 ps from the mean of the combined design at the slow corner. Its
register table shows the top's registers late as a whole, not a few of
them:

.. code-block:: text

   level      regs   min ns  mean ns   max ns
   top        5756   1.614   2.818     3.117
   u_chan0    3294   2.459   2.499     2.612
   u_chan1    3294   2.341   2.382     2.494
   combined  18932   -       2.545     -
   worst port register u_txp_pipe.txp_first[47] at 2.932 ns, 0.387 ns from the mean

Every top port register stood 0.14 to 0.39 ns above the combined mean and
every partition port register 0.04 to 0.19 ns below it. The partitions'
registers are more than two thirds of all registers, so the mean follows
them. After the clock tree the tree builder reached each partition's clk
pin at 1.23 to 1.25 ns (slow, late), and with the 1.06 ns of the
partition's own tree from its slow view the partition's registers stood
0.24 ns ahead of the mean of the top's registers (2.547 ns). Routing
added 0.23 ns to the top's mean and 0.08 ns to the partitions'.

3 Changes
=========

3.1 Partition clock buffers
---------------------------

After the tree, ``flow/rxfe/partition_clocks.tcl`` puts buffers in front
of each partition's clk pin, one at a time, until the partition's
registers (the pin's late arrival plus the middle of the clock tree paths
of the slow view at the pin's slew) meet the mean late arrival of the
top's own registers, and takes the last one out again if the partition
then runs more than ``PARTITION_CLOCK_LATE`` (20 ps) behind (commit
86f43f7). Each partition got two sg13g2_buf_4.

A first version read the arrivals midway between early and late. With
both corners loaded in the clock tree stage that mixed the fast corner's
early arrival into the slow figure, the partitions looked balanced, and
no buffer went in. The hook itself first did not run at all, because the
bank clock script's depth counter overwrote the stage's level name
(commit 386c29b).

3.2 Hold margin of the ADC inputs
---------------------------------

With the partitions balanced, the top's ADC ports missed hold at the fast
corner after the tree. They are wires from the ports into the partitions
with no row for a hold buffer, and the top times them from its own port
registers:

.. code-block:: text

   adc1_data[6] (input)  u_chan1/adc_data[6] (rxchan)  -0.019   (3 or 2 buffers a pin)
   adc0_data[6] (input)  u_chan0/adc_data[6] (rxchan)  +0.079   (rxfe_release_1)

rxchan now keeps 0.15 ns of hold margin on its ADC inputs
(``set_input_delay -min -0.15``, commit e5d9d02). Its worst hold stays
+0.050 ns at ``cfg_data[14]``, and the top's worst ADC port holds
+0.084 ns after the tree (``adc2_sync``).

4 Results
=========

The following table gives the figures with the flow's extraction, on the
layout of rxfe_release_1 and on the layout of commit 5950be5.

==========================================  =============  =============  ========
Figure                                      0abe53d        5950be5        Limit
==========================================  =============  =============  ========
Worst clk port register from the mean,      0.448 ns       0.275 ns       0.300 ns
slow
Port registers over the limit, slow         25             0              0
Worst clk port register from the mean,      -              0.100 ns       0.300 ns
fast
Top registers' mean, slow                   2.643 ns       2.702 ns       -
Partitions' means, slow                     2.229 to       2.578 to       -
                                            2.294 ns       2.605 ns
Flat setup, slow (across the boundary)      -0.856 ns      -0.858 ns      0
                                            (-0.856 ns)    (-0.479 ns)
Flat hold, fast (across the boundary)       +0.006 ns      +0.053 ns      0
                                            (+0.019 ns)    (+0.115 ns)
Worst ADC port hold after the tree, fast    +0.079 ns      +0.084 ns      0
Router violations after the last call       15,101         10,951         0
==========================================  =============  =============  ========

The worst port register is now a capture register of bank 9's collar
(``gen_bank[9].u_collar/capture[26]``), 25 ps inside the limit. The
router count moved with the placement, which the buffers and the hold
cells of the new ADC margin changed; the overflow after the tree stayed
at 1,381 tracks against 1,372, so the route is no closer to closing.
The flow's extraction reads the release layout 0.06 ns worse than
sign-off's (0.448 against 0.387 ns).

5 At sign-off
=============

With sign-off's extraction of the same layout (rxfe_release_2) the check
still fails, though by less:

==========================================  ===============  ===============  ========
Figure                                      rxfe_release_1   rxfe_release_2   Limit
==========================================  ===============  ===============  ========
Port registers over the limit, slow         57               34               0
Worst clk port register from the mean,      0.387 ns         0.341 ns         0.300 ns
slow
Port registers over the limit, typical      -                22               0
Port registers over the limit, fast         0                0                0
==========================================  ===============  ===============  ========

The partitions' port registers now lie within -0.12 and +0.01 ns of the
mean. The registers over the limit are two reset synchronizer stages of
the core (``u_reset_core``, +0.341 ns) and 32 of the bus's first stage
(``u_txp_pipe.txp_first``, up to +0.335 ns), late within the top's own
tree. From the clock tree to sign-off the top's registers moved 0.33 ns
later and the partitions' 0.20 to 0.27 ns: the global router took the
non-default rule off 266 clock nets, the clock wires follow the detours
of the unfinished route, and sign-off reads the slow corner at its
maximum RC where the flow reads nominal RC.

What was not done: a balance on the routed layout, which would need an
incremental route of the new clock buffers on a layout that keeps
10,951 router violations, and a tree that brings the bus's first stage
at the north edge and the core reset synchronizer nearer the mean.

6 Balance at global route, not kept
===================================

A second balance was tried in the global route stage, inside its
incremental window before repair, on the global router's estimate of the
wires: the script could also take delay buffers out again. The estimate
put the top's registers at 3.304 ns at the slow corner, against 2.762 ns
after the tree and 2.702 ns on the routed layout, so nine more buffers
went in and the partitions ended up late. The following table gives the
figures with the flow's extraction of the routed layout.

==========================================  ===============  ==============
Figure                                      After the tree   Also at global
                                            (5950be5)        route
==========================================  ===============  ==============
Top registers' mean, slow                   2.702 ns         2.693 ns
Partitions' means, slow                     2.578 to         2.830 to
                                            2.605 ns         2.954 ns
Worst clk port register from the mean,      +0.275 ns        -0.293 ns
slow
Flat setup, slow (across the boundary)      -0.858 ns        -1.598 ns
                                            (-0.479 ns)      (-1.127 ns)
Flat hold, fast (across the boundary)       +0.053 ns        +0.020 ns
                                            (+0.115 ns)      (+0.028 ns)
Router violations after the last call       10,951           13,600
==========================================  ===============  ==============

The global router's estimate of the top's clock wires runs 0.6 ns later
than their extraction, so a balance on it overshoots by about as much as
the balance after the tree falls short. It was not kept; the flow
balances after the tree only.
