.. ===========================================================================
.. 21_handoff_views.rst : hand-off views of both levels
.. ===========================================================================

===========================
Run 21: hand-off views
===========================

``make handoff`` was run on the final layouts of runs 18 and 19 (commit
9cc19f2 with the hand-off scripts not yet committed). It wrote 99 files under
``build/handoff``, each listed in ``MANIFEST.txt`` with its size, checksum and
the run that built it: for each level the GDS, LEF and netlist, SPEF for SS,
TT and FF, and a Liberty model, an SDC and a path report for each of the four
modes at each corner, each written in a session with that corner alone and
from constraints with no driving cell. The grade set-up scripts and the clock
trunk report come with them. The partition also has a report of a path from
the SRAM in each mode and corner. From scratch it took about two minutes on
two jobs.

These sessions read the flow's own extraction, not sign-off's, so their
figures differ from those of runs 18 and 19: the partition's setup at SS in
``func_aged`` is +81.3 ps here against +94.2 ps, its hold at FF +6.4 ps
against +5.7 ps, and the top's +51.1 ps and +6.8 ps against +52.7 ps and
+8.9 ps. Sign-off's figures are the ones that count.

.. table:: Worst slack of the hand-off sessions (ps, TNS 0 everywhere)

   ========  ==========  ======  =====  ====
   Level     Mode        Corner  Setup  Hold
   ========  ==========  ======  =====  ====
   fse_bank  func_aged   SS      81.3   20.8
   fse_bank  func_aged   FF      220.1  6.4
   fse_bank  func_fresh  SS      106.6  29.1
   fse_bank  func_fresh  FF      222.5  9.5
   fse_top   func_aged   SS      51.1   29.9
   fse_top   func_aged   FF      254.5  6.8
   fse_top   func_fresh  SS      86.4   37.9
   fse_top   func_fresh  FF      262.5  11.6
   ========  ==========  ======  =====  ====

The SRAM's clock to output is timed at 254.2 ps late for its 218.0 ps in the
aged modes at SS and TT (factor 1.166), 239.8 ps elsewhere (1.100), and
196.2 ps early (0.900), as the grade requires. Each new check of the hand-off
was seen to fail once: a SPEF with a loaded net removed, a grade script
without the SRAM derate, a file changed after its run record and a missing
file.

Not checked: no other tool has read the hand-off Liberty, LEF or SDC. The
three SPEF files are copies of one extraction, because the kit's extraction
rules have a single RC corner. Aged and fresh models differ in their
constraint tables, but their clock-to-output arcs are the same, so the
grade's aged derate on those arcs is applied by the reader, not carried in
the model. The top has 28 drivers without parasitics, all unused outputs of
adder cells with no load.
