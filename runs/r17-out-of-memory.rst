.. ===========================================================================
.. r17-out-of-memory.rst : record run stopped by the kernel's memory limit
.. ===========================================================================

r17: stopped out of memory in detailed routing
==============================================

Run r17 was the record run of 026261c, which widened the delay-cell margins
after global routing (shift paths 18 to 22 ps, macro inputs 24 to 32 ps with
a setup floor of 50 ps) and made the ECO read the extracted wires ahead of
the functional SDC. It was started at 22:03 as ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` on a clean clone with an empty ``build/``, and run
r18 (the same change and the macro clock nets at double spacing) was started
beside it at 22:15 with ``NUM_CORES=7``.

Its stages up to global routing ran through. The delay-cell step put 6,330
cells after global routing (6,016 on shift paths in round 0, 256, 52 and 1
on macro inputs in three rounds), with setup at +50.40 ps and hold at
+14.09 ps in the flow's estimate. In the first optimization iteration of the
detailed router, with both runs' routers going, the kernel stopped it:

.. code-block:: text

       Completing 10% with 32202 violations.
       elapsed time = 00:02:06, memory = 27018.05 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 31934 (openroad.bin) total-vm:28671756kB, anon-rss:28066224kB

The detailed router of this design takes 27 to 31 GB (r16 peaked at
31.0 GB, r18 at 29.5 GB), so two of them do not fit in the machine's 47 GB.
Runs are therefore routed one at a time. r17 was not started again, because
r18 holds the same change and one more, and its figures are in
``r18-macro-clock-spacing.rst``.
