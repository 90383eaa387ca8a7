.. ============================================================================
.. v1_fast_view.rst : repeatability of the top's fast timing view
.. ============================================================================

##########################################
Run V1: repeatability of the top's fast view
##########################################

1. Question
===========

Release 1.2's records gave the top's clock insertion at FF as 315.4 ps for
layout run L16 and 317.9 ps for the release run REL3, whose final DEFs were
equal to L16's line for line. The figure is read from the top's fast timing
view (``soria_fh_fast.lib``), so either the view writer does not repeat on
equal layouts or the reading was not taken from the view that L16 ended with.

2. Runs
=======

The fast view of the top was written three more times from REL3's final
database (``8_finish.odb``) with ``flow/views.tcl`` at FF, in sessions of
their own, each in an empty folder: twice with 4 threads, as the flow pins
it, and once with 8. The table gives what ``scripts/check_clock_insertion.py``
read from each, beside the views of the main build and of REL3.

======================================  =======  ===============  ==========================
View                                    Threads  Latest sink, FF  Liberty file
======================================  =======  ===============  ==========================
main build, after L16                   4        317.9 ps         equal to REL3's
REL3 (clean clone)                      4        317.9 ps         reference
V1a                                     4        317.9 ps         equal to REL3's
V1b                                     4        317.9 ps         equal to REL3's
V1c                                     8        317.9 ps         equal to REL3's
======================================  =======  ===============  ==========================

The Liberty files are equal byte for byte, and the extracted SPEF files
beside them differ only in their date line. The view repeats exactly, at 4
threads and at 8.

3. Cause
========

L16's figure was committed 1 minute 43 seconds after the last view of the
run was written, and the layout run wrote the slow view 2 minutes 17 seconds
before the fast one. ``make check-clock-insertion`` had no dependency on the
views, so a reading taken while the run was still writing them would pair the
new slow view (446.1 ps at SS, the figure that REL3 repeated) with the fast
view of the layout before, run L15. That is the cause found: L15's fast view
was overwritten and its figure is not on record, so it rests on the times and
on the exact repeat above, not on a second reading of the old view.

The check now depends on the four views that it reads, so make runs it only
after they are written. No view writer or timer setting was changed.
