.. ======================================================================
.. r05_early_signoff.rst    early sign-off of the placed design
.. ======================================================================

====================================
Run r05: Early Sign-off at Placement
====================================

1 Cause
=======

The early sign-off run reads both modes' constraints on the placed DEF, with
ideal clocks. Its first runs on the stitched chains failed in three ways:

.. code-block:: text

   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
   fail driver/func: core_clk, core_rst_n, ctl_clk and 458 more: no set_driving_cell for both edges, min and max
   fail output_delay/func: scan_out[0], ...: [0, 0] ns as written at SS (max above 0)

Once the chains are stitched, the scan ends are real endpoints in functional
mode too, and an unconstrained one fails the check. Every port also needs a
driving cell and every output a load. A zero output budget does not count as
a budget.

2 Fix
=====

The scan ends carry their budgets in both modes (40 ps in, 40 ps out),
relative to the clock of their chain. Every input is driven by a
BUFx4_ASAP7_75t_R and every output carries 2 fF. A false path on the scan
ends in functional mode was tried and dropped: the check then finds no path
that the exception covers, and still asks for port delays.

What remains is outside the constraints. The specification's limits give
port budgets only for the functional ports in ``func`` and for the scan ports
in ``shift``, and give no driver or load, so every delay, driver and load
outside those entries fails the check ``sdc`` with "no [[timing.port]] gives
...". With ``[[timing.port]]`` entries added to the configuration for the
scan ports in ``func``, for the four functional interfaces in ``shift``, and
one for all ports with ``driver = "BUFx4_ASAP7_75t_R"`` and ``load_ff = 2.0``,
the same DEF and constraints gave this verdict:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed

3 Figures
=========

The table below gives the early verdicts on the placed DEF of run r05.

=================================  ===============  ===========================
Configuration                      Verdict          Failed
=================================  ===============  ===========================
As committed                       SIGNOFF FAIL     sdc (8 of 23 items)
With the port entries above        SIGNOFF PARTIAL  none
=================================  ===============  ===========================

4 Not checked
=============

The early run leaves out slack, clock latencies, reference pins and what a
port delay counts from. The resets are bounded by ``set_max_delay`` alone, as
the run notes, and have no port budget.
