DRC windows of the 940 MHz layouts
==================================

The sign-off DRC runs the deck on a sample of 10 um windows: a fifth of the
die, or 36 windows if that is more. A run with another ``--seed`` draws other
windows. On each level's 940 MHz layout the DRC check was run again with
further seeds, each with its own output folder:

    signoff run signoff/dir_slice.toml -D variant=eco940 --only drc --seed 2 -j 4
    signoff run signoff/dir_slice.toml -D variant=eco940 --only drc --seed 3 -j 3
    signoff run signoff/dir_top.toml -D variant=eco940 --only drc --seed 2 -j 4

``scripts/drc_windows.py`` reads the clipped GDS that each run leaves per
window and tells windows apart by their shapes, so a window drawn by two runs
counts once (``make drc-windows-test`` shows it failing on missing, repeated
and boundary-less clips).

==========  ==============  =======  ===========  ==========  =====================
level       run             windows  new windows  violations  markers of stock rules
==========  ==============  =======  ===========  ==========  =====================
dir_slice   whole sign-off  48       48           0           20,509
dir_slice   seed 2          48       31           0           22,039
dir_slice   seed 3          48       18           0           22,696
dir_top     whole sign-off  236      236          0           358,333
dir_top     seed 2          236      105          0           361,688
==========  ==============  =======  ===========  ==========  =====================

Together the runs cover 97 of the slice's 240 windows (40.4%) and 341 of the
top's 1,176 (29.0%), with no violation in any. The seeds' draws overlap more
than independent draws would (about 10 and 47 windows expected), so each
further seed adds less. The markers of rules that stock blocks break too are
not judged by sign-off, and their count follows the windows drawn.

Unchecked: 143 windows of the slice and 835 of the top were never run through
the deck on the 940 MHz layouts. The top's windows include the four slices,
so the slice's layout is also sampled there. The base's whole sign-off runs
drew windows of their own (48 and 236, no violation). The script can't match
them with the 940 MHz layout's windows, because a swapped cell changes the
implant shapes that tell a window apart, so they are not counted above.
