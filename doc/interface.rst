Interface
=========

The engine has a pixel input from the frame-store DMA, a pixel output to the stripe merger, a register port and test ports. The pixel streams are AXI4-Stream and the register port is AXI4-Lite. Every transfer takes place on a rising edge of its clock with valid and ready both high.

Ports
-----

===================  ====  =====  ============  ====================================================
port                 dir   width  clock         function
===================  ====  =====  ============  ====================================================
``clk``              in    1                    core clock, 120 MHz
``rst_n``            in    1      ``clk``       reset of the ``clk`` domain, active low, taken at clock edges
``reg_clk``          in    1                    register clock, 60 MHz, from the source of ``clk``
``reg_rst_n``        in    1      ``reg_clk``   reset of the ``reg_clk`` domain, active low, taken at clock edges
``s_axis_tdata``     in    64     ``clk``       eight pixels, pixel ``k`` in bits ``8k + 7`` to ``8k``
``s_axis_tvalid``    in    1      ``clk``
``s_axis_tready``    out   1      ``clk``
``s_axis_tlast``     in    1      ``clk``       last beat of a tile
``s_axis_tuser``     in    4      ``clk``       tile marks, below
``m_axis_tdata``     out   64     ``clk``       eight pixels, pixel ``k`` in bits ``8k + 7`` to ``8k``
``m_axis_tvalid``    out   1      ``clk``
``m_axis_tready``    in    1      ``clk``
``m_axis_tlast``     out   1      ``clk``       last beat of an output block
``m_axis_tuser``     out   4      ``clk``       block marks, below
``s_axil_awaddr``    in    12     ``reg_clk``
``s_axil_awvalid``   in    1      ``reg_clk``
``s_axil_awready``   out   1      ``reg_clk``
``s_axil_wdata``     in    32     ``reg_clk``
``s_axil_wstrb``     in    4      ``reg_clk``
``s_axil_wvalid``    in    1      ``reg_clk``
``s_axil_wready``    out   1      ``reg_clk``
``s_axil_bresp``     out   2      ``reg_clk``    always OKAY
``s_axil_bvalid``    out   1      ``reg_clk``
``s_axil_bready``    in    1      ``reg_clk``
``s_axil_araddr``    in    12     ``reg_clk``
``s_axil_arvalid``   in    1      ``reg_clk``
``s_axil_arready``   out   1      ``reg_clk``
``s_axil_rdata``     out   32     ``reg_clk``
``s_axil_rresp``     out   2      ``reg_clk``    always OKAY
``s_axil_rvalid``    out   1      ``reg_clk``
``s_axil_rready``    in    1      ``reg_clk``
``irq``              out   1      ``reg_clk``    ``STATUS.done`` and ``CTRL.irq_enable``, level
``scan_en``          in    1      test          scan shift enable, 0 in functional mode
``test_mode``        in    1      test          test mode, 0 in functional mode
``scan_in``          in    8      test          scan chain inputs
``scan_out``         out   8      test          scan chain outputs
===================  ====  =====  ============  ====================================================

Pixel input
-----------

A picture arrives as ``R`` tile rows, one for each block row. Tile row ``k`` carries the luma lines that the search of block row ``k`` needs and that earlier tile rows did not carry:

==============  ===========================  ==============================
tile row        luma lines                   chroma lines
==============  ===========================  ==============================
0               0 to 13                      0 to 6
1 to ``R - 2``  ``8k + 6`` to ``8k + 13``    ``4k + 3`` to ``4k + 6``
``R - 1``       ``8R - 2`` and ``8R - 1``    ``4R - 1``
==============  ===========================  ==============================

Each line is sent once. Within a tile row the tiles come in this order:

1. For each luma word column ``w`` from 0 to 33: the P tile, then the N tile. A luma tile holds word ``w`` of each of the tile row's luma lines, top line first, one beat per line.
2. For each chroma word column ``c`` from 0 to 16: the P tile, then the N tile. A chroma tile holds word ``c`` of each chroma line of the tile row in Cb, top line first, and then the same in Cr.

A middle tile row has 34 x 2 luma tiles of 8 beats and 17 x 2 chroma tiles of 8 beats, 816 beats in all. Every word column of the window is sent, including columns that lie outside the picture, whose contents are never used.

=====================  =================================================================
mark                   meaning
=====================  =================================================================
``tuser[0]``           first beat of a picture
``tuser[1]``           first beat of a tile row
``tuser[3:2]``         on every beat of a tile: 0 P luma, 1 N luma, 2 P chroma, 3 N chroma
``tlast``              last beat of a tile
=====================  =================================================================

The engine follows the stream by counting. Between pictures it discards beats until one with ``tuser[0]`` set, and sets ``STATUS.framing`` for each beat discarded. Within a picture a beat whose marks differ from the count sets ``STATUS.framing`` and is used where the count places it.

At most two pictures are in flight. Between pictures, ``s_axis_tready`` stays low while two are in flight, and the next picture's first beat is accepted from the second ``clk`` edge after the one that accepts the older one's last output beat.

The settings of a picture are taken from the registers when its first beat is accepted. Each unit keeps its own copy from the first block that it processes of that picture, so a register write takes effect at the next picture, and a picture that follows directly is not affected by the one ahead of it.

Pixel output
------------

The output leaves in block order. For block row 0 to ``R - 1`` and stripe block 2 to 31, each output block has 12 beats: eight luma beats (line 0 to line 7 of the block), two Cb beats (line 0 in pixels 0 to 3 and line 1 in pixels 4 to 7, then lines 2 and 3 likewise) and two Cr beats in the same layout. In 2D interpolation each stripe block gives three output blocks in turn, at phases 1/4, 1/2 and 3/4.

=====================  =======================================================
mark                   meaning
=====================  =======================================================
``tuser[0]``           first beat of a picture
``tuser[1]``           first beat of a block row (block 2, first phase)
``tuser[3:2]``         phase ``a`` of the block (1 to 3), 0 in pass-through
``tlast``              last beat of an output block
=====================  =======================================================

A picture gives ``30 R`` output blocks in 3D and pass-through, and ``90 R`` in 2D interpolation. The output of a picture can begin before its input ends, and its last block rows are finished and sent without the next picture's input.

Registers
---------

Registers sit in the ``reg_clk`` domain at 32-bit aligned addresses. Byte strobes apply. Address bits 1 and 0 are ignored. An address whose bits 11 to 2 match no listed register reads as 0 and ignores writes. Bits that no field names read as 0 and ignore writes. Both responses are always OKAY.

=======  ============  ======  ==================================================================
address  name          access  contents
=======  ============  ======  ==================================================================
0x000    ``ID``        RO      0x4D454D43
0x004    ``CTRL``      RW      [1:0] mode, [3:2] phase, [4] left_edge, [5] right_edge, [8] irq_enable
0x008    ``ROWS``      RW      [7:0] block rows of a picture, ``R``
0x00C    ``THRESH``    RW      [4:0] ``CONS``, [15:8] ``OCC``
0x010    ``STATUS``    R/W1C   [0] busy (RO), [1] done, [2] framing
0x014    ``PICTURES``  RO      [31:0] pictures completed
0x018    ``CYCLES``    RO      [31:0] ``clk`` cycles of the last completed picture
0x01C    ``STALLS``    RO      [31:0] ``clk`` cycles with the stall raised in that picture
=======  ============  ======  ==================================================================

=============  =====  ================================================================
field          reset  notes
=============  =====  ================================================================
mode           0      0 3D, 1 2D interpolation, 2 and 3 2D pass-through
phase          2      phase ``a`` in 3D; 0 is used as 2
left_edge      0      the window's 16 left columns lie outside the picture
right_edge     0      the window's 16 right columns lie outside the picture
irq_enable     0
``R``          135    values below 2 are used as 2, above 135 as 135
``CONS``       4
``OCC``        8
done           0
framing        0
``PICTURES``   0
``CYCLES``     0
``STALLS``     0
=============  =====  ================================================================

``STATUS.busy`` is high while a picture is in flight, from the acceptance of its first beat until its last output beat, and is low after a reset of ``clk``. ``STATUS.done`` is set when the last output beat of a picture is accepted, and ``PICTURES``, ``CYCLES`` and ``STALLS`` are updated then. ``CYCLES`` is the number of ``clk`` edges after the one that accepts the picture's first input beat, up to and including the one that accepts its last output beat, and ``STALLS`` the number of cycles with the stall raised between them. ``ROWS`` reads back as written; the clamp applies when a picture starts. Writing 1 to ``done`` or ``framing`` clears it.

Register timing
~~~~~~~~~~~~~~~

A write is performed at the ``reg_clk`` edge after the one that accepts the later of its two halves, and ``bvalid`` rises at that same edge. A read returns the register as it stood just before the edge that accepts the read.

``STATUS.done``, ``PICTURES``, ``CYCLES`` and ``STALLS`` change together at one ``reg_clk`` edge, the picture's status update edge. It is the second ``clk`` edge after the one that accepts the picture's last output beat if that edge is a ``reg_clk`` edge, and the third otherwise. ``STATUS.framing`` is set at the first ``reg_clk`` edge after the ``clk`` edge that accepts the beat that sets it. ``STATUS.busy`` rises at the ``clk`` edge after the one that accepts a picture's first beat and, with no other picture in flight, falls at the ``clk`` edge after the one that accepts its last output beat, so a read can see ``busy`` already low while ``done`` is still clear. ``irq`` is registered and follows ``STATUS.done`` and ``CTRL.irq_enable`` one ``reg_clk`` edge later.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================================  ============================================================================================================================================================================================================================================================================
requests                                                       outcome
=============================================================  ============================================================================================================================================================================================================================================================================
write address and write data                                   They may come in either order or together. The write is performed as given above.
a write and a read of one register                             A read accepted no later than the edge after the one that accepts the write's later half returns the old value. A later read returns the new value.
a register write and the first beat of a picture               The picture takes the values that the registers hold just before the ``clk`` edge that accepts its first beat. A register that changes at that same edge is used from the next picture on, so a write applies to the picture only if its ``bvalid`` rose at an earlier edge.
a read of a status register as it changes                      A read accepted at the edge where the register changes returns the old value, and a read accepted at the next ``reg_clk`` edge the new one.
a clear of ``done`` or ``framing`` and the event that sets it  When the write that clears the bit is performed at the edge where the event sets it, the bit stays set. ``irq`` then stays high, or rises one edge later.
byte strobes                                                   A byte of a register is written only where its strobe is set. The ``STATUS`` clear bits lie in byte 0, so a write without ``wstrb[0]`` clears nothing. A write with no strobe changes nothing and is answered OKAY.
more than one transfer                                         The port holds one write and one read at a time. ``awready`` and ``wready`` stay low until ``bvalid`` has been accepted, and ``arready`` until ``rvalid`` has been accepted.
a reset of one domain during a transfer on the other           The other domain's ports keep working, as the next section gives.
=============================================================  ============================================================================================================================================================================================================================================================================

Resets
------

Each reset port is sampled by two flip-flops of its own domain that have no reset pin, so the domain enters reset at the second edge of its clock after the port falls and leaves it at the second edge after the port rises. Assertion is therefore synchronous as well as release: the port may change at any time, but no register changes between clock edges. In test mode the reset ports reach the flip-flops directly. While a domain is in reset its ports accept no transfer: ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low, and ``m_axis_tvalid``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low.

A transfer that is offered from the first cycle after a reset port rises is accepted at the third edge of that domain's clock after the port rises. The ports of the other domain are not affected by the reset. A register access offered in the first ``reg_clk`` cycle after ``rst_n`` rises is accepted at the next ``reg_clk`` edge, and the pixel streams keep transferring beats while ``reg_rst_n`` is low and after it rises.

=====================  ======================================================================================
reset alone            effect
=====================  ======================================================================================
``reg_rst_n``          Registers and status return to their reset values. The picture in flight, input and output, finishes on its own copy of the settings. A picture whose status update edge (Register timing) falls from the edge at which the register domain enters reset up to and including the one at which it leaves it is not counted in ``PICTURES`` and does not set ``done``, and ``CYCLES`` and ``STALLS`` keep their reset values.
``rst_n``              The picture in flight stops and its output ends where it is, without a last block, and ``done`` is not set for it. A picture whose last output beat is accepted at the edge at which the domain enters reset is not counted. One whose last output beat is accepted earlier sets ``done`` and updates ``PICTURES``, ``CYCLES`` and ``STALLS`` at its status update edge, also when that edge falls in the reset, and a beat that sets ``framing`` sets it at its usual edge even when the reset acts at or after the edge that accepts it. The FIFOs and pipelines are emptied, and ``STATUS.busy`` reads 0. After release the input discards beats until a first beat of a picture, which starts a new picture with the registers' current settings. The register port keeps working through the reset. Registers and status keep their values, reads return them, and writes take effect.
=====================  ======================================================================================
