.. ============================================================================
.. 006-signoff-head.rst                Whole sign-off after the bench's last tests
.. ============================================================================

==============================================
Run 006: whole sign-off on the handed-off tree
==============================================

After run 005 the bench gained two tests for surviving mutants, and a
whole sign-off was run again on the same layout (``make gds views`` rebuilt
nothing, commit c38da77) with ``signoff run signoff/genipap_aqm.toml``. It
passed, and its figures lay within the record of run 005:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS genipap_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Surviving mutants
====================

Run 005 left three survivors. Their fate is given in the following table.

==========================================  ==================================================  =========
Mutant                                      Better test                                         Run 006
==========================================  ==================================================  =========
Divider stop counter, bit 0 stuck at 1      Two more short resets of both domains, one on a     caught
(``aqm_clock_divider.sv`` line 23)          rising and one on a quiet ``s_axil_aclk`` edge
Read data bit 13 loaded in every cycle but  The register master moves ``araddr`` to another     caught
the accepting one (``aqm_axil_slave.sv``)   register once its read is taken
Reset value of ``u_edge_motion.p06_last``   none                                                survives
stuck at 1 (``aqm_edge_motion.sv`` line
217)
==========================================  ==================================================  =========

The last one makes the edge and motion unit take one empty block end in
the cycle after a core reset. The sums it latches then are overwritten by
the first real block long before the block unit reads them, so no port
shows it, and no test can catch it. Mutants caught rose from 96.7% to 100%
of the general draw and from 90% to 95% of the control draw.

2. Figures
==========

Every figure equals run 005's, since the layout is the same: setup slack
+35.8 ps and hold slack +11.3 ps (shift at FF), clock latency 202.3 ps and
skew 24.7 ps, 42,370 placed cells, IR drop 0.58%, power 44.8 mW, 0 router
and DRC markers, line and branch coverage 99.9% and 99.4%.
