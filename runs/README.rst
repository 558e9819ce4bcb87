.. ----------------------------------------------------------------------
.. README.rst    Decisive runs of Gorse-PAC
.. ----------------------------------------------------------------------

==========
Run table
==========

Each decisive run of the flow has a record in this folder. The table gives
the run, the RTL it was made from and its main figures. Slacks are at the
slow corner with placement parasitics.

=====  ===========================  ==========  ========  =========  ==========  ==========================================
Run    Record                       RTL         Cells     WNS (ps)   Util.       Result
=====  ===========================  ==========  ========  =========  ==========  ==========================================
S1     first-synthesis              e128bb8     110,610   not timed  not placed  ``LIST_DEPTH`` set to 32 (122,084 at 48)
P1     placement                    e128bb8 +   115,485   -237.6     56.8%       backlog, list and serve paths too deep
                                    park write
P2     placement                    as P1       115,521   -5.4       56.8%       setup repair at placement, target met
P3     placement                    8977768     112,072   -18.3      56.8%       CI's run of ``make ci`` on a clean checkout
=====  ===========================  ==========  ========  =========  ==========  ==========================================

The records are named ``2026-12-22-<record>.rst``.
