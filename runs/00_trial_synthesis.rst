.. ==========================================================================
.. 00_trial_synthesis.rst  first synthesis of the full-size RTL
.. ==========================================================================

===================================
Run 00: trial synthesis at 256 bins
===================================

Each unit was synthesized alone with Yosys against the slow Liberty
(1.08 V, 125 C), SRAM wrappers as black boxes, before scan insertion. The
counts are given in the following table against the planning estimate.

==============  ======  ===========  ========
Unit            Cells   Flip-flops   Estimate
==============  ======  ===========  ========
``rfi_fft``     25,394  5,757        19,000
``rfi_detect``  3,937   763          2,800
``rfi_input``   2,887   377          2,500
``rfi_ola``     2,905   419          2,200
``rfi_tile``    1,966   656          2,600
``rfi_refill``  1,988   244          2,200
``rfi_sched``   555     281          800
``rfi_regs``    321     183          1,200
top             42      5            (none)
Total           39,995  8,685        34,000
==============  ======  ===========  ========

The design is 25% over the 32,000 cells of the requirements. The three 16 x 16
twiddle multipliers of the FFT cost about 14,000 cells together, against the
2,700 planned, because the kit has no full-adder cell and each product is
split into partial products that meet 7.35 ns at the slow corner. Dropping
to 128 bins would remove one FFT stage and about 2,000 delay flip-flops but
keeps the three multipliers, the memories and every other unit, so it would
not bring the count near 32,000 either. ``FRAME_BINS`` therefore stays at
256 and the function is unchanged.

The flow's flat synthesis (ORFS, ``ABC_AREA = 1``) gave 91,388 cells, of which
about 45,000 are ABC buffers that the floorplan stage removes. Placement
then holds 57,890 instances including the 16 macros, about 9,400 flip-flops
after scan insertion and 62 clock gates. The locked cell ceiling of the
configuration is 64,000.
