ECO scripts and patches kept out of the build
=============================================

``eco/eco1/`` holds ECO 1's scripts and patches (release 1.3: the clamp to
4 .. 1019 as a metal change on release 1.2's database), with its make
includes, equivalence job file and point check in ``tools/eco1_*``. From
release 1.4 the RTL carries the patch and the layout is a new base, so none
of them is part of the build or of CI, and nothing here is maintained
against the current Makefile. They run at commit 6ca0a24, the last that
holds ECO 1's levels and make targets; release 1.3 itself is commit 2c8a4f1.
