f9: a clean-clone rebuild of release 1.1
========================================

Run f9 took commit 3b539d8 from a clean clone and an empty build folder
through ``make final`` and ``make handoff`` at the pinned thread counts (eight
for placement and routing), to see whether the flow rebuilds run f8's layout
from committed files alone. Its detailed route was held stopped for 8 minutes
while run f8's third sign-off finished, since the two together would have
needed more memory than the machine has.

========================== ========== =====================================
Database                   Finished   Against run f8
========================== ========== =====================================
``synth.v``                22:26      identical
``cts.odb``                23:09      identical
``groute.odb``             23:17      identical
``droute.odb``             00:26      identical
``eco_full1.odb``          01:06      identical
========================== ========== =====================================

Byte for byte, by their MD5 sums. Detailed routing peaked at 43.1 GB, as in
run f8.
