Revision 2 as a metal-only ECO
==============================

These files made revision 2 (the AHB-Lite slave's errored writes and ID
0x524D5502) as a metal-only change on release 1.3's base layers, which was
release 1.4. They run at commit f5fe0be (tag v1.4), where the Makefile
includes eco/eco.mk, the configuration lies at signoff/segre_rmu_rev2.toml
and design_rev2.json at the root: ``make eco``, ``make eco-views`` and ``make
signoff`` there rebuild release 1.4 and sign it off (runs/revision2.rst).

The current layout is a new run in which rtl/ and tb/ hold the change that
rtl.patch and tb.patch made, so the build and CI no longer use these files.
