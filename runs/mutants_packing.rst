Mutants: output packing read differently by Yosys
=================================================

Run: ``signoff run signoff/memc.toml --only lock,design,bench,mutants -j 8`` on commit 7bfd641, 2026-12-19.

The bench passed on the RTL, but the mutant check's run with no mutant on, which simulates the design as Yosys reads it, failed the workload::

    error run: with no mutant on, run test=workload_3d of memc_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL (20 errors), after: ERROR 62117.5 ns: mismatch at picture 0 (workload_3d) block row 0 block 2
    phase 2 plane Y line 0 beat 0: expected tlast 0 tuser 1011 tdata 9b7f6970807e6258, got ... 9b00000000000058

Bytes 1 to 6 of every output beat were zero, and bytes 0 and 7 were right. Byte 7 goes straight from the last pixel into the FIFO, and bytes 0 to 6 pass through the packing register, which ``pix_out`` wrote with an indexed part-select, ``pack_pixels[pack_count*8 +: 8]``. In the flattened netlist only the write at index 0 survived.

The packing register became a shift register (``pack_pixels <= {pixel, pack_pixels[55:8]}``), which needs no index decoder and reads the same in every tool. After the change the bench passed on both readings and the mutant check passed:

==========================  ==========  =============
item                        before      after
==========================  ==========  =============
unmutated run on Yosys RTL  fail        pass
mutants, all modules        not run     29 of 30
mutants, control logic      not run     17 of 20
==========================  ==========  =============

The survivors were a chroma slot wrap that no case with at most five block rows reaches, and three flops whose lost reset no output shows. They are taken up in the verification record.
