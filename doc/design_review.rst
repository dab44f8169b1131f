.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the lsa plan and their covers
.. ----------------------------------------------------------------------------

#################
LSA design review
#################

========
1 Design
========

The block ``lsa`` assembles correlograms from pixel frames and stage
displacement words in a ring of 64 object positions held in 16 SRAM macros.
Its plan was reviewed twice from the requirements and the plan alone, and each
fault found was fixed in the plan or in the LSA correlogram assembler
specification ahead of the RTL. This document keeps the result.

==========
2 Findings
==========

The table below holds one row for each finding of the first review (R1 to R11,
LSA architecture: design review, round 1) and for each case of the second
review (C1 to C5). A section number in the fix refers to the LSA correlogram
assembler specification. Serious means wrong output, lost data or a hang,
moderate means a missed target or a fault seen only in test, and note means a
margin. A cover marked planned is not built yet.

====  ========================  ========  ========================  ==================
Item  Failing case              Severity  Fix                       Cover
====  ========================  ========  ========================  ==================
R1    A frame cut inside row 4  serious   After a marker error the  planned: malformed
      by an early ``pix_sof``.            rest of the frame is      run, with the
      The next frame's first              dropped, and no frame     assertion of one
      reads meet the cut                  starts until both lanes   request per bank
      frame's last writes on              have retired. The lanes   in each cycle
      banks 0 and 8 in one                accept only whole groups
      cycle, and one access is            in order (5.8, 3.2).
      lost.
R2    Frames at D = 0 to 999    serious   A flush between frames    planned: flush
      leave their last 33                 drains every position up  run, checked
      positions undrained, and            to D + 32, and the next   against the model
      a new scan at D = 0 is              word starts a new scan
      refused as a backward               with no step check
      step.                               (5.7).
R3    D = 0xFFFFFF followed by  serious   Steps, completion and     planned: wrap run
      0x000000 reads as a                 the hold-off use
      backward step, and D +              differences modulo 2^24
      32 wraps to a small                 (2.2, 5.3, 5.4, 5.6).
      value that reads as
      complete.
R4    ``hresetn`` alone after   serious   Both ends of each         planned: resets
      one BIST run resets the             crossing are reset by     run, and bist run
      start toggle, and March             either reset, CTRL is     with a core reset
      C- starts during                    sent again when the core  during the test
      traffic. ``rst_core_n``             reports ready, and a cut
      alone during a run makes            run reads ABORTED. The
      the ``hclk`` side read              reset structure is
      16 passes.                          refined by C4 (7.3,
                                          7.4).
R5    A NONSEQ on the first     serious   ``hresetn`` is released   planned: registers
      ``hclk`` edge after                 synchronously to          run and resets
      ``hresetn`` rises is                ``hclk`` by the chip and  run, with a write
      lost with an OKAY                   resets the register file  and a read in the
      response, because a                 directly. Its release is  first cycle after
      reset synchroniser still            timed as recovery and     ``hresetn``
      holds the slave.                    removal (7.3).
R6    A BIST start in           moderate  BIST waits for quiet,     planned: bist run,
      mid-traffic switches                both input ports are      and the enable
      ``A_BIST_EN`` while                 closed during the run,    check over all
      ``A_MEN`` is high, drops            no macro is enabled one   three power runs
      lane writes for 5120                cycle either side of the
      cycles and sends March              switch, and a new scan
      data out as                         starts afterwards (6.5).
      correlograms.
R7    At a step of two rows     moderate  The throughput condition  planned: workload
      and a word every other              (mean step up to 130/128  run
      cycle, each frame                   rows per frame) and the   (``frame_cycles``
      completes 256 words but             ring slack are stated,    at most 260) and
      only 130 leave, so after            and the sustained run     step2 run
      about 30 frames a frame             uses a step of one row
      takes about 512 cycles.             (5.9, 5.10).
R8    With f = 128 and v = 1    moderate  Lane 0 rounds half down   planned: model
      both lanes round up, and            and lane 1 half up, so    check over every v
      one unit becomes two.               the two parts add up to   and f, and the
                                          v (2.3).                  workload run
                                                                    against the model
R9    With 10% of about 3,400   moderate  Only frame control, the   planned: idle and
      flops ungated, idle                 synchronisers and the     partial power on
      power is estimated at               root-gate enable          the routed
      about 21% of full load              registers stay ungated,   netlist, and an
      against a budget of 15%.            the register file is      idle estimate at
                                          gated by its write        the first
                                          strobes, each macro       placement
                                          clock is behind its bank
                                          slice's gate, and the
                                          runs' pass-through
                                          traffic is defined (9,
                                          14.1).
R10   With the read returns     moderate  Each bank slice gates     planned: global
      multiplexed at the                  its read word onto one    route of the first
      centre, one corridor                return bus per            full pass, with
      carries about 380 wires             destination, the buses    the corridor
      against about 330 usable            are combined inside each  congestion map
      vertical tracks.                    spine, and the BIST
                                          compare stays in the
                                          bank slice (4.3, 13.3).
R11   At an early macro clock   note      The offset is planned at  planned: routed
      of 0.8 ns, hold at the              about 1.0 ns, set from    timing reports at
      macro inputs is about 0             the routed reports and    both corners
      at the slow corner and              never below 0.8 ns
      +0.03 ns at the fast                (6.2).
      corner.
C1    A word with a step of 40  serious   A rejected word changes   planned: malformed
      at D = 100 either                   neither ``D_old``, nor    run with step
      completes the live                  ``limit``, nor the        errors, checked
      positions 100 to 132                hold-off, and only its    against the model
      early or makes the                  own frame is consumed. A
      hold-off wait for ever              lasting jump needs a
      on a live position, and             flush (5.3).
      it leaves ``D_old``
      undefined, so later good
      frames can be lost too.
C2    A frame cut after beat    serious   The early ``pix_sof``     planned: malformed
      20 is followed by a                 beat is held in a skid    run with early
      ``pix_sof`` that is                 register until the lanes  ``pix_sof`` at
      already accepted. Its               have retired, and it      several beats,
      first read meets the cut            starts a new frame with   with the
      frame's writes on the               its own word (5.8).       one-request-per-bank
      same banks, and its                                           assertion
      frame and displacement
      word are undefined.
C3    A word waiting at a       serious   A waiting word is kept    planned: flush run
      flush or a BIST run can             through flush and BIST    and bist run, each
      be taken as the old                 and starts the new scan.  with a word
      scan's next word or be              Its step is checked when  waiting
      discarded, and every                its frame starts, not on
      later frame then uses               arrival (5.1, 5.3, 5.7,
      the wrong displacement              6.5).
      with no error.
C4    If a crossing end is      serious   Each crossing end is      planned: resets
      reset only by its own               reset by both resets      run at the minimum
      domain, a core reset                through a reset           length, from a
      makes the core end see a            synchroniser on its own   random start
      toggle change and repeat            clock, and ``hclk``       state, in each
      the last command. If                requests stay pending     cycle of a
      ``hresetn`` resets                  until that end is         crossing transfer
      ``clk_core`` flops                  released and the core
      directly, the toggle and            reports ready (7.3).
      busy flops can leave
      reset on different
      edges.
C5    In test mode both         moderate  The shift mode leaves     planned: routed
      domains run on                      ``scan_en`` free, so the  timing reports at
      ``clk_core``, and no                40 ns clock also times    both corners, in
      mode times the capture              the capture paths, the    the shift mode
      paths between them, so a            crossings included, for
      late receiving clock can            setup and hold (8).
      capture the new value
      and good parts fail
      their patterns.
====  ========================  ========  ========================  ==================
