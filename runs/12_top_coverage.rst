.. ===========================================================================
.. 12_top_coverage.rst : coverage of the top's RTL by the bench
.. ===========================================================================

=====================================
Run 12: coverage of the top's RTL
=====================================

``signoff run signoff/fse_top.toml --only coverage`` ran on a clean clone of
commit ``a36ea8c`` in 162 s. All twelve bench runs together covered 99.50%
of the RTL's lines and 99.36% of its branches, against 90% each. The two
points that an earlier coverage run listed as not reached were a ``case``
default of the bank's entry state and the zero-length branch of the intake's
fill length. Coverage is not yet part of ``make ci``.
