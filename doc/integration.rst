=============================
Potenza-PSS integration notes
=============================

``pss_top`` is delivered as a hard block with every signal port on its west edge. It contains the
spine and eight placements of the ``pss_lane`` partition. Its function and interfaces are given in
the specification and the interface specification.

Clocks and resets
=================

``clk`` runs at 1.125 GHz and ``ring_clk`` at 50 MHz, asynchronous to each other. In the shift
mode the tester drives both ports at 10 ns. The block has no clock outputs and no generated
clocks.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must be held low for at least
80 ns, which is four ``ring_clk`` periods, whether one reset or both are asserted, and both clocks
must run during that time because every flop in the block has a synchronous reset. The two can be
released in either order. Each domain can be reset alone, with the effects listed in the
specification, section Resets. After ``ring_rst_n`` rises, the ring accepts frames from the fourth
``ring_clk`` edge.

Port budgets
============

A budget is the part of the period used outside the block, given as input and output delay
against the clock at the block's pin. The minimum delay is 0 on every port. Drivers and loads are
given in the specification, section Port drivers and loads.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay
   * - sample
     - ``s_valid``, ``s_ready``, ``s_data[95:0]``
     - ``clk``
     - 400 ps
   * - candidate
     - ``c_valid``, ``c_ready``, ``c_data[63:0]``
     - ``clk``
     - 445 ps
   * - ring
     - ``ring_i[31:0]``, ``ring_o[31:0]``
     - ``ring_clk``
     - 8 ns
   * - scan
     - ``scan_in[71:0]``, ``scan_out[71:0]``
     - shift clock
     - 4 ns

Scan
====

The block has 72 scan chains of at most 1,000 flops each, eight for the spine on bits 7:0 and
eight for lane k on bits 8k+15 to 8k+8 of ``scan_in`` and ``scan_out``. ``scan_en`` is 0 in the
``func`` mode and 1 in the ``shift`` mode, and it changes only while both clocks are stopped. No
chain mixes ``clk`` and ``ring_clk`` flops.

Power
=====

The block's supply pins are its M9 power straps, with M8 below them, and its signals use M1 to
M7. The block uses the whole 3% static drop of each rail internally, so the chip must hold the supply at the
bumps. It is fed from bumps at most 50 um apart on each rail, each bump reaching the block as
points along the M9 straps under its pad. The bump positions follow from that rule in
flow/bumps.tcl, which the top's power-grid step runs, and are listed in flow/bumps.toml.

Hand-off views
==============

The Makefile builds these views from the final database of the top.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - assembled layout of the top with the eight lanes and the banks merged
   * - LEF
     - abstract with pins, obstructions on M1 to M9 and the supply pins
   * - Liberty
     - timing model at the SS, TT and FF corners
   * - netlist
     - Verilog netlist of the top and of the lane
   * - SPEF
     - extracted parasitics of the top and of the lane
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The banks have a single Liberty view, so every timing figure that depends on them, in the Liberty
models included, is an estimate.
