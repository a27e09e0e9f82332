First synthesis and the slip window
===================================

The first synthesis of the full RTL (flow/config.mk, Yosys with ABC at the slow corner, LVT, RVT and SLVT cells) was made with ``SLIP_WINDOW`` at 128 UI, on the RTL of commit 2b1fda7 ("Add the flit source and encoder"), in run placement-w128.

The synthesis report (``reports/.../synth_stat.txt``) gave::

    79668 2.71E+04 cells
    Chip area for module '\tamarillo_spg': 27051.140220

Of the 27,051 um2, 17,011 um2 are the 20 macros, so the standard cells take about 10,040 um2. The unit syntheses made beside it give the shares:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - slip units (8, at 128 UI)
     - 20,928
     - 12,000
   * - flit encoder
     - 15,350
     - 20,000
   * - lane gearboxes (8)
     - 10,232
     - 5,000
   * - flit source
     - 8,456
     - 3,000
   * - lane scramblers (8)
     - 4,952
     - 5,500
   * - AXI slave and registers
     - 3,604
     - 2,500
   * - TS link and training sequencer
     - 3,051
     - 2,500
   * - jitter sequencer and lane FIFO control
     - 2,416
     - 2,000

The window is the only sizing parameter, and every other unit already has the width that the data path needs, so ``SLIP_WINDOW`` is set to 64 UI, the nearest the plan allows to 50,000 cells. The design stays above the planned size even so. The gearboxes and the slip units are built mostly of 2:1 selects, which cost about 1.5 cells each in this library, and the flit source carries 1,536 macro output registers and a 512-bit read-back register. The count is below the specification's ceiling of 100,000 cells, and nothing was padded or cut to move it. The count at 64 UI, 71,574 cells (70,594 after the register file changes), is in the runs table.
