Rule check draws over the top
=============================

The sign-off's drc reads a fifth of the top's 3,128 windows of 10 um in a
draw, and ``--seed`` draws others. Draws of the check alone (``--only drc``,
each with its own ``--out``) run on the final top layout of a86a6ae, whose
DEF the clean rebuild of record 17 repeats byte for byte.

The first two draws (seeds 101 and 102, three cores each) ran beside the
clean ``make signoff``. Each held 12 to 17 GB while it read the GDS, and
with the top's sign-off the machine ran out of memory. The kernel ended both
draws (exit 137, after 36 and 128 minutes), as they had been set to go
first, and the sign-off went on. Draws now run only with no sign-off of the
top beside them.
