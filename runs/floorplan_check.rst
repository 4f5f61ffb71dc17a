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

To see it fail, we copied the slice's DEF and turned the second SRAM from
``N`` to ``FN`` (R0 to MY), then ran the script on the copy. It exited 1:

::

    FAIL g_memory\[1\].u_sram.u_macro is MY, the floorplan wants R0
    check_floorplan: 1 failures

The first runs of the script also failed on the good layout, because repair
had built the ``scan_en`` tree and the chain ends from inverter pairs and
buffers that the tracing did not follow. The script now follows buffers and
inverters and counts the inversions on the way to each SE pin.
