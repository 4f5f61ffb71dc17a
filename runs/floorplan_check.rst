Floorplan check
===============

``make check-floorplan`` holds each placed DEF to its level's settings:
utilization, halos, macro order and orientation, channel widths, pin edges
and layers, supply straps, routing layers, and every scan chain from
``scan_in`` to ``scan_out`` (one clock, no synchronizer first stage at the
end, every scan flop on exactly one chain, balanced lengths, ``scan_en``
through a buffer tree of its own).

Both placed levels of the eight-way design (commit ``8194885``) pass:

::

    utilization 0.533 (window 0.50 to 0.58)
    chain 0 (core_clk): 1071 flops
    chain 1 (core_clk): 1072 flops
    chain 2 (core_clk): 1072 flops
    chain 3 (core_clk): 1072 flops
    check_floorplan: pass

The later ten-way layouts pass too, with their own figures (records *Slice,
ten-way placement* and *Top, placement with the ten-way slice*).

To see it fail, the script was run on a copy of the slice's DEF in which the
second SRAM was turned from ``N`` to ``FN`` (R0 to MY). It exited 1:

::

    FAIL g_memory\[1\].u_sram.u_macro is MY, the floorplan wants R0
    check_floorplan: 1 failures

The first runs of the script also failed on the good layout, because repair
had built the ``scan_en`` tree and the chain ends from inverter pairs and
buffers that the tracing did not follow. The script now follows buffers and
inverters and counts the inversions on the way to each SE pin.

Pin edges from the specification's table
----------------------------------------

The check used to read each port's edge from ``pin_sides`` in the level's
settings, the list that the floorplan places the pins from. Inside a braced
Tcl list the row ``scan_in\[19\]`` loses its backslashes, and ``string
match`` then reads ``[19]`` as one character, 1 or 9. That row matched no
port in the flow or in the check, both fell through to the west edge, and
they agreed. The check now takes edges and layers from the pin tables in
*Specification of the sparse coherence directory* (sections Slice and Top),
which the flow doesn't read, matches names literally except for ``*``, and
fails on a port that no row names and on a row that names no port.

On the existing placed layouts both levels pass (slice ``check_floorplan:
pass``, chains 0 to 3 with 1,289 and 1,290 flops; top ``check_floorplan:
pass``, chains 16 to 19 with 2,312, 2,312, 2,313 and 686 flops). The top's
real placed DEF fails with ``scan_in[19] is not on the west edge`` when that
pin is moved east, and fails for both link-chain pins against a copy of
the table that puts them on the east edge as the plan did, so the check
would have caught the original fault. ``make floorplan-test`` (part of
``make script-tests``) runs eleven cases on the placed slice and a small
hand-made top: both good layouts pass, and a moved pin, a pin on the wrong
layer, a removed row, the plan's east edge, a wildcard row ahead of the
specific one, a missing table and a missing section each fail.

Not checked: the pins' span along the edge and which of M4 and M6 a pin
takes. The routed top's check ends on utilization (0.947 with fillers,
against the placed window's ceiling of 0.90), so the pins of the routed DEF
were compared with the placed DEF's instead, and all 675 are the same.
