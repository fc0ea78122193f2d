.. ============================================================================
.. README.rst                          Table of implementation runs
.. ============================================================================

======================
Genipap-AQM run record
======================

Every run that decided something has a record beside this file. The
following table gives each run's stage reached and its figures at SS in
mode ``func``. Clocks are ideal before the clock tree. Area is standard-cell
area without the 9,582.9 um2 of macros.

=====  ======================  ==============  =========  =========  =========  ========  ==========  ==========
Run    Record                  Stage reached   WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC count   Area (um2)
=====  ======================  ==============  =========  =========  =========  ========  ==========  ==========
001    001-first-synthesis     synthesis       -5 (est.)  n/a        n/a        n/a       n/a         5,660.7
002    002-first-placement     detail_place    +25.7      0          +27.5      0         n/a         6,673
=====  ======================  ==============  =========  =========  =========  ========  ==========  ==========
