.. =============================================================================
.. rxchan_early_1.rst : first early sign-off of the partition
.. =============================================================================

===================================
rxchan Early Sign-off, Runs 1 and 2
===================================

1 Runs
======

``signoff run signoff/rxchan.toml --early`` was run on the placed DEF of the
partition, first on commit 9cdd133 with the partition RTL of the working tree
and then on beb58f5.

2 Failures
==========

The first run could not read the DEF:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 1 s
        error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow reads the cell views of the kit in ``$PDK_ROOT``, whose technology
LEF names its TopMetal1 via rule ``viaTop1Array`` and has a TopMetal1 pitch of
3.28 um. Sign-off by default reads the flow platform's copy of the views,
which has neither. The configuration now names the kit's LEF, GDS, netlist
and Liberty files under ``[platform]`` and ``[[corner]]``.

With the DEF read, the port checks failed on every partition port:

.. code-block:: text

   fail input_delay/func: adc_data[0], adc_data[10], adc_data[11] and 45 more: no [[timing.port]] gives input_ns (the SDC has [0, 2.94] ns as written at slow_1p08V_125C)
   fail driver/func: adc_data[0], adc_data[10], adc_data[11] and 47 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

The partition's limits file has no port entries, so the configuration now
gives its own: 40% of the period each way, ``sg13g2_buf_4`` drivers and
20 fF loads.

3 Result
========

The following table compares the two runs.

===========  ==========  ==========
Check        Run 1       Run 2
===========  ==========  ==========
lock         pass        pass
sdc          error       20 of 20
constrained  error       19 of 19
exceptions   error       3 of 3
placement    error       not applicable
===========  ==========  ==========

The early run leaves out slack, parasitics and taps, and only ``rst_n`` is
timed by its maximum delay alone.
