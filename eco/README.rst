================================
Release 2.2's metal-only change
================================

These files are release 2.2's metal-only change to release 2.1's layout (pd-09): the patches
to release 2.1's RTL and testbench, the faults that its sign-off plants, the layout script
``saturation.tcl`` with its picture script, the make include ``eco.mk`` and the sign-off
configurations ``signoff/*_eco*.toml``. They run at commit 6a1a53a (tag v2.2), whose Makefile
includes ``eco.mk``, and the run records eco-01 and eco-02 describe them.

The Makefile and CI of later commits leave them out. The RTL holds the change as ordinary
code, and the layout is built anew from it, so none of these files is read by ``make``.
