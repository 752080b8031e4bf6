Runs
====

Every run of the flow that decided something, in order. Setup and hold are the worst slacks at SS and FF
in functional mode, from the last stage reached (after the tree, timing comes from the ECO stage's
extraction of the routed layout). Overflow counts gcell edges over the global router's adjusted capacity.
DRC counts the detailed router's violations. Area is the standard-cell area without the macros, for the
whole passes sign-off's ``cell_area_um2``. The RTL column names the commit of the RTL, and the flow column that of the scripts.

========================= ======= ======= ============ ========= ====== ============ ========= ===== ===========
run                       RTL     flow    stage        setup SS  TNS    hold SS, FF  overflow  DRC   area
========================= ======= ======= ============ ========= ====== ============ ========= ===== ===========
trial, two lanes          0c0dbf5 0c0dbf5 placement    +28.1 ps  0      not run      not run   --    8,014 um2
trial, three lanes        0c0dbf5 0c0dbf5 placement    +26.6 ps  0      not run      not run   --    9,033 um2
trial, four lanes         0c0dbf5 0c0dbf5 placement    +28.1 ps  0      not run      not run   --    10,155 um2
first whole pass          e84d77b 6ea3479 GDS, views   +31.9 ps  0      +29.0, +8.0  0         0     9,972 um2
band routability, aim 0.7 e84d77b 6b1e2bb GDS, views   +28.7 ps  0      +25.0, +8.9  3         0     not read
second whole pass         d284d09 d314555 GDS, views   +21.8 ps  0      +12.8, +5.3  1         0     10,481 um2
clean make signoff        d284d09 420dd78 GDS, views   +21.8 ps  0      +12.8, +5.3  1         0     10,481 um2
========================= ======= ======= ============ ========= ====== ============ ========= ===== ===========

The placement experiments on the pass-through band, made between the first two whole passes, are in
the record of the first whole sign-off run.

Records
-------

``trial_synthesis.rst``
    Synthesis and placement at two, three and four lanes, which set ``LANES`` to 2.

``synthesis_first.rst``
    The first synthesis of the whole RTL and the long paths that were mended in the RTL.

``first_full_pass.rst``
    The first whole sign-off run, the missing port buffers, and the gcell use in the pass-through band.

``second_full_pass.rst``
    The whole sign-off run on the RTL that keeps memo hits within 8 edges under any traffic, recorded in
    ``signoff.csv``.
