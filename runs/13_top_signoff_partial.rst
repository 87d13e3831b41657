.. ===========================================================================
.. 13_top_signoff_partial.rst : sign-off timing and routing checks of fse_top
.. ===========================================================================

==================================================
Run 13: sign-off timing and routing of the top
==================================================

``signoff run signoff/fse_top.toml --only slack,clocks,electrical,routing,placement``
ran on the top layout of run 09, in a clean clone of commit ``a36ea8c`` on
four cores, with the partitions timed by their Liberty views from run 08.
The run was still in its ``clocks`` check when this record was written.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 82 s
   PASS  electrical   25 of 25 items passed, 904 s
   PASS  slack        72 of 72 items passed, 905 s
   PASS  routing      5 of 5 items passed, 1358 s

.. table:: Top slack in sign-off, in ps

   ===========  ======  ======  ======
   Mode         Corner  Setup   Hold
   ===========  ======  ======  ======
   func_aged    SS      +49.4   +37.3
   func_aged    FF      +254.3  +13.2
   func_fresh   SS      +83.0   +37.3
   func_fresh   FF      +262.1  +14.5
   ===========  ======  ======  ======

The top's slack leaves out paths inside the partitions, as sign-off times a
hardened block by its Liberty view. Flat timing across the hierarchy, the
top's DRC, LVS, IR drop, power, equivalence and gate-level checks, and the
``levels`` check were not run.
