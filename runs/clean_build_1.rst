.. ==========================================================================
.. clean_build_1.rst   Rebuild from a clean checkout
.. ==========================================================================

=====================================================
clean-1: both levels rebuilt from a clean checkout
=====================================================

A fresh clone of commit fd59dbb, with an empty build folder of its own,
ran ``make tile-views CORES=6`` and then ``make top-final CORES=8``: the
tile from synthesis through routing, its ECO and its three timing views
(61 minutes), then the top from synthesis to GDS (20 minutes). The stage
keys of ``flow/common/stage.py`` chained every stage.

Compared with the runs that were signed off (SHA-256 of the files):

=========================================  ==========================
File                                       Against the signed-off run
=========================================  ==========================
tile base ``6_final.def`` (tile-r10)       identical
tile eco ``6_final.def``, ``6_final.v``    identical (tile-r11)
tile ``vsa_tile.lef``, three views         identical
top ``3_place.odb``                        identical (top-r9, top-r10)
top ``6_final.def``, ``6_final.v``         identical (top-r10)
tile and top ``6_final.gds``               differ, at 2,424 bytes in
                                           the top's file; the ones
                                           inspected are date fields of
                                           the library and structure
                                           headers
=========================================  ==========================

Not run from the clean clone: the two sign-off runs and the project's own
checks, which ``make signoff`` runs next (about 90 minutes with DRC). They
were run on the identical layouts from the working build folder (runs
tile-r11 and top-r10).
