Compact outline, trial 4: a die width for mirrored placement
============================================================

The north and south pins sit on M5 tracks at 0.012 um plus multiples of
0.048 um from the die's west edge. Mirrored (MY) with its origin on a
multiple of 0.048 um, a block keeps them on the top's tracks only if its
width is a whole number of pitches and a half: 1.x's die, 263.304 um wide,
is; 3.0's, 231.984 um, is not, so MY puts its north and south pins 0.024 um
off the top's tracks. This trial widened the core by pairs of sites until the
die's width was 0.024 um past a multiple of 0.048 um (a setting tried in the
floorplan and its check, not committed). It ran from ``make compact-final``
at 8 threads with the settings of compact_trial_3.

The core came to 227.880 x 291.060 um (one row shorter, 0.216 um wider), the
die to 232.200 x 295.380 um (68,587 um²) at 65.03%. Global routing then left
overflow on 15 gcell edges after 100 rounds, none short of tracks but over
the adjusted capacity, in the narrow channels: beside the ring's west edge
at x = 162.5 um (y = 239 to 256 um, capacity 4 to 7), at the staging
macros' north-west corner (137.9, 176.1) um, above the ring channel at
y = 273.0 um, and above record bank 2 at (82.7 to 83.8, 6.3 to 8.0) um. The
first routes overflowed 15,452 tracks on 9,017 edges, against 9,327 on 5,273
in compact_trial_3, so the 0.216 um and one row moved the placement enough
to load those channels. The stage stopped, as the flow requires.

The width was not taken: release 3.0 keeps the die of compact_trial_3,
231.984 x 295.650 um, and the integration notes state that a mirrored
placement needs its origin 0.024 um off the 0.048 um grid in x to keep the
north and south pins on the top's tracks. It is listed as an open item.
