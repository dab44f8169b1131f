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
specification ahead of the RTL. The specification was reviewed a third time
after the unit clock gating, the drain's return and the core reset release
were changed. This document keeps the result.

==========
2 Findings
==========

The table below holds one row for each finding of the first review (R1 to R11,
LSA architecture: design review, round 1) and for each case of the second
review (C1 to C5). A section number in the fix refers to the LSA correlogram
assembler specification. Serious means wrong output, lost data or a hang,
moderate means a missed target or a fault seen only in test, and note means a
margin. A cover names the testbench run that checks the case, and all twelve
runs pass in the lock, design and bench checks of the sign-off command. A cover
marked planned is a layout, timing or power check of the routed design that has
not been run yet.

====  ========================  ========  ========================  ==========================
Item  Failing case              Severity  Fix                       Cover
====  ========================  ========  ========================  ==========================
R1    A frame cut inside row 4  serious   After a marker error the  malformed run: row 4 cut
      by an early ``pix_sof``.            rest of the frame is      after five beats by an
      The next frame's first              dropped, and no frame     early ``pix_sof``, with
      reads meet the cut                  starts until both lanes   its cut group, under the
      frame's last writes on              have retired. The lanes   bank slice's assertion of
      banks 0 and 8 in one                accept only whole groups  one request per bank in
      cycle, and one access is            in order (5.8, 3.2).      each cycle
      lost.
R2    Frames at D = 0 to 999    serious   A flush between frames    flush run: a flush with a
      leave their last 33                 drains every position up  frame in flight, restarts
      positions undrained, and            to D + 32, and the next   at a lower D and far away,
      a new scan at D = 0 is              word starts a new scan    checked against the model
      refused as a backward               with no step check
      step.                               (5.7).
R3    D = 0xFFFFFF followed by  serious   Steps, completion and     wrap run: frames from D =
      0x000000 reads as a                 the hold-off use          0xFFFFF0 across the wrap,
      backward step, and D +              differences modulo 2^24   then steps of 4 and 5 rows
      32 wraps to a small                 (2.2, 5.3, 5.4, 5.6).     across it
      value that reads as
      complete.
R4    ``hresetn`` alone after   serious   Both ends of each         resets run: ``hresetn``
      one BIST run resets the             crossing are reset by     alone after a BIST run,
      start toggle, and March             either reset, CTRL is     and ``rst_core_n`` during
      C- starts during                    sent again when the core  a run, which must read
      traffic. ``rst_core_n``             reports ready, and a cut  ABORTED. resetsweep run.
      alone during a run makes            run reads ABORTED. The
      the ``hclk`` side read              reset structure is
      16 passes.                          refined by C4 (7.3,
                                          7.4).
R5    A NONSEQ on the first     serious   ``hresetn`` is released   every run at its start,
      ``hclk`` edge after                 synchronously to          and the resets and
      ``hresetn`` rises is                ``hclk`` by the chip and  resetsweep runs: a write
      lost with an OKAY                   resets the register file  in the first ``hclk``
      response, because a                 directly. Its release is  cycle after ``hresetn``
      reset synchroniser still            timed as recovery and     and a read behind it
      holds the slave.                    removal (7.3).
R6    A BIST start in           moderate  BIST waits for quiet,     bist run: BIST requested
      mid-traffic switches                both input ports are      in mid-frame, no transfer
      ``A_BIST_EN`` while                 closed during the run,    at either input port
      ``A_MEN`` is high, drops            no macro is enabled one   during the run. Planned:
      lane writes for 5120                cycle either side of the  the enable check over the
      cycles and sends March              switch, and a new scan    three power runs.
      data out as                         starts afterwards (6.5).
      correlograms.
R7    At a step of two rows     moderate  The throughput condition  workload run
      and a word every other              (mean step up to 130/128  (``frame_cycles`` at most
      cycle, each frame                   rows per frame) and the   260), stalls run and step2
      completes 256 words but             ring slack are stated,    run
      only 130 leave, so after            and the sustained run
      about 30 frames a frame             uses a step of one row
      takes about 512 cycles.             (5.9, 5.10).
R8    With f = 128 and v = 1    moderate  Lane 0 rounds half down   every run with output
      both lanes round up, and            and lane 1 half up, so    words, checked against the
      one unit becomes two.               the two parts add up to   model, and the model's
                                          v (2.3).                  self-test over every v and
                                                                    f
R9    With 10% of about 3,400   moderate  Only frame control, the   idle and partial runs give
      flops ungated, idle                 synchronisers and the     the activity. Planned:
      power is estimated at               root-gate enable          idle and partial power on
      about 21% of full load              registers stay ungated,   the routed netlist, and an
      against a budget of 15%.            the register file is      idle estimate at the first
                                          gated by its write        placement.
                                          strobes, each macro
                                          clock is behind its bank
                                          slice's gate, and the
                                          runs' pass-through
                                          traffic is defined (9,
                                          14.1).
R10   With the read returns     moderate  Each bank slice gates     trial global route at
      multiplexed at the                  its read word onto one    placement: 6 overflows
      centre, one corridor                return bus per            (66,989 before the kept
      carries about 380 wires             destination, the buses    spine modules); planned:
      against about 330 usable            are combined inside each  global route of the first
      vertical tracks.                    spine, and the BIST       full pass with the map
                                          compare stays in the
                                          bank slice (4.3, 13.3).
R11   At an early macro clock   note      The offset is planned at  planned: hold at the macro
      of 0.8 ns, hold at the              about 1.0 ns, set from    pins in the routed timing
      macro inputs is about 0             the routed reports and    reports at both corners
      at the slow corner and              never below 0.8 ns
      +0.03 ns at the fast                (6.2).
      corner.
C1    A word with a step of 40  serious   A rejected word changes   malformed run: a word at D
      at D = 100 either                   neither ``D_old``, nor    = 149 after 109 costs only
      completes the live                  ``limit``, nor the        its own frame, and a
      positions 100 to 132                hold-off, and only its    lasting jump is rejected
      early or makes the                  own frame is consumed. A  until a flush
      hold-off wait for ever              lasting jump needs a
      on a live position, and             flush (5.3).
      it leaves ``D_old``
      undefined, so later good
      frames can be lost too.
C2    A frame cut after beat    serious   The early ``pix_sof``     malformed run: a frame cut
      20 is followed by a                 beat waits in the input   after beat 20 by a
      ``pix_sof`` that is                 register, with the port   ``pix_sof`` with its own
      already accepted. Its               closed, until the lanes   word, under the assertion
      first read meets the cut            have retired and its own  of one request per bank
      frame's writes on the               word is held. It then
      same banks, and its                 starts a new frame with
      frame and displacement              that word (5.2, 5.8).
      word are undefined.
C3    A word waiting at a       serious   A waiting word is kept    bist run and flush run,
      flush or a BIST run can             through flush and BIST    each with a displacement
      be taken as the old                 and starts the new scan.  word held through the BIST
      scan's next word or be              Its step is checked when  run or the flush
      discarded, and every                its frame starts, not on
      later frame then uses               arrival (5.1, 5.3, 5.7,
      the wrong displacement              6.5).
      with no error.
C4    If a crossing end is      serious   Each crossing end is      resets run at the minimum
      reset only by its own               reset by both resets,     length from a random start
      domain, a core reset                the other domain's        state, and resetsweep run
      makes the core end see a            through a synchroniser    across every cycle of a
      toggle change and repeat            on its own clock, and     configuration transfer
      the last command. If                ``hclk`` requests stay
      ``hresetn`` resets                  pending until that end
      ``clk_core`` flops                  is released and the core
      directly, the toggle and            reports ready (7.3).
      busy flops can leave
      reset on different
      edges.
C5    In test mode both         moderate  The shift mode leaves     planned: routed timing
      domains run on                      ``scan_en`` free, so the  reports at both corners in
      ``clk_core``, and no                40 ns clock also times    the shift mode, with
      mode times the capture              the capture paths, the    ``scan_en`` free
      paths between them, so a            crossings included, for
      late receiving clock can            setup and hold (8).
      capture the new value
      and good parts fail
      their patterns.
====  ========================  ========  ========================  ==========================

The third review covered only the changed specification, and the table below
holds its findings (D1 to D6) and one finding from the clock tree of the last
pass (D7).

====  ========================  ========  ========================  ==========================
Item  Failing case              Severity  Fix                       Cover
====  ========================  ========  ========================  ==========================
D1    Port handshake state      serious   ``pix_ready``,            idle, partial and wrap
      behind a closed unit                ``input_valid``,          runs, the wrap run with an
      gate. If ``pix_ready``,             ``open_between``,         idle spell of 600 cycles
      ``disp_ready`` or the               ``sof_wait``,             before frame 12, and the
      holding register's full             ``disp_ready`` and        assertion ``head_clocked``
      flag ran on a unit                  ``held`` are on           in all runs
      clock, the pipeline gate            ``clk_core`` without a
      closes after the reset              gate. The beat counter,
      release with no beat in             the input register and
      the input register,                 the word register have
      ``pix_ready`` never                 their own gates fed from
      rises and the port hangs            ``clk_core``. The marker
      after the clear. If the             check stays on the
      port counter ran there,             pipeline clock, which
      a frame after an idle               the accepted beat opens
      spell misses beats in               for the next edge (9.2,
      its count and is cut.               9.3, 9.4).
D2    After an idle spell the   moderate  The pipeline's enable     wrap run with the idle
      first beat waited a                 register takes the        spell: the first beat is
      cycle for the pipeline              accepted beat, so the     taken when offered and the
      gate and the next one in            gate passes the next      next two frames take 256
      the skid register. The              edge, and the skid        and 256 cycles. Assertion
      pipeline then ran a beat            register is removed       ``sure_start`` in all
      behind the port, and the            (``ff3de03``, 3.2, 5.2,   runs.
      lag lasted over                     9.2).
      back-to-back frames,
      which took 257 cycles.
D3    No minimum reset length   moderate  Every flop with a reset   resets and resetsweep runs
      was given, and the reset            is cleared                at the minimum length,
      text disagreed with                 asynchronously, the       with the assertion
      itself. With synchronous            minimum is two ``hclk``   ``region_release``
      resets, flops behind a              and four ``clk_core``
      stage gate that is                  cycles (40 ns), and the
      closed in reset would               25 regions are listed
      never be reset, and the             (7.3, 7.5).
      region list left regions
      out.
D4    The pass-through was one  moderate  One release register for  resets run: a beat in every
      reset region, with one              each stage at its own     cycle across two core
      release register for                edge, data flops without  resets. ``raw_out_valid``
      stages at the west and              reset, and the loss       must stay low from the
      east edges, so its reset            stated edge by edge       assertion to the fourth
      net crossed the outline.            (7.3, 7.4).               edge after the rise, and
      A core reset alone lost                                       each beat from the fifth
      one more beat at the                                          edge on must come out two
      release, and the text                                         edges later with its data.
      did not say so.                                               The beats of the third and
                                                                    fourth edges are not
                                                                    checked.
D5    The depth rule counted    note      The loop is counted       stalls run, with the
      the drain's loop as five            cycle by cycle, and       assertions
      cycles. From the RTL a              every depth from 8 to 24  ``credit_bound`` and
      credit is held for six              still covers it (5.10).   ``no_overflow`` in all
      cycles, or seven with a             Both Murphi models now    runs, and both Murphi
      registered credit                   carry the drain's return  models with the credit
      return, and the pipeline            register (14.2).          invariant (14.2)
      model lacks the drain's
      return register.
D6    ``u_rst_xcore`` and       note      ``u_rst_crossing`` is     assertions
      ``u_rst_core`` both                 cleared by                ``crossing_behind`` and
      sampled ``rst_core_n``              ``rst_xcore_n &           ``crossing_release`` in
      and could resolve a                 rst_core_sync_n``, so     all runs, resets and
      cycle apart, so the                 the crossing ends never   resetsweep runs
      crossing ends could                 leave reset ahead of the
      leave reset on a                    regions, and at most one
      different edge from the             edge after them
      regions.                            (``ff3de03``, 7.3). It
                                          was harmless as well,
                                          because the ``hclk``
                                          side configures the core
                                          only after READY.
D7    A clock gate whose        moderate  No input port reaches a   planned: sign-off clocks
      enable came from an                 gate's enable on          check on the next routed
      input port sat up to                ``clk_core``. The gates   pass
      1.04 ns ahead of the                take registered enables,
      clock mean on the tree              with hold multiplexers
      of the last pass                    where needed
      (``u_fifo.u_head_gate``,            (``76310c5``, 9.3). On
      the input and skid gates            ``hclk``
      of ``u_pixin``), against            ``u_ahb.u_read_gate``
      the 0.5 ns bar at port              still takes its enable
      registers.                          from the AHB ports.
====  ========================  ========  ========================  ==========================

The table below holds three faults found in the RTL after the layout of the
post-route rounds, each a case that breaks a rule of the specifications (E1 to
E3). Their RTL fixes are in commit ``5f793d5``.

====  ========================  ========  ========================  ==========================
Item  Failing case              Severity  Fix                       Cover
====  ========================  ========  ========================  ==========================
E1    A FLUSH that reaches the  serious   A flush is taken only     bist run: FLUSH 1000
      core during a BIST run              outside a BIST run. It    cycles into a run with
      starts the drain on the             waits for the end of the  live positions, and at
      banks that the run                  run and then finds no     steps across the end of a
      holds. Two requests meet            frame since the new scan  run; no word may be sent
      on one bank, and March              (5.7).
      C- data goes out as
      correlograms.
E2    FLUSH written again       serious   A bit written while its   flush run: FLUSH written
      while it reads pending              word is in the crossing   again in bus cycles 1 to 3
      is sent as a second                 merges into that command  ahead of two frames that
      command. It reaches the             (LSA interface            must form one scan
      core inside the next                specification, 3.4).
      frame and drains 33
      positions.
E3    A reset of one domain     serious   The other domain's reset  probe bench in the resets
      alone clears the other              reaches each crossing     and resetsweep runs: the
      domain's crossing end               end only through a        inputs of those flops may
      between that domain's               synchroniser on the       change only at an edge of
      edges, under its                    end's own clock           their own clock while the
      register file or frame              (``u_rst_xcore``,         other reset is low alone
      control flops, so a BIST            ``u_rst_xhclk``, 7.3).
      can read FAIL or a
      command be half taken.
====  ========================  ========  ========================  ==========================

Every case of the three reviews and every fault above is settled in the LSA correlogram assembler
specification or the LSA interface specification, which give the rule that the
testbench checks. This includes the behaviour that the second review found open:
the wait of an early ``pix_sof`` in the input register, the fate of a held
displacement word at a flush or a BIST run, the resets of the crossing ends and
the scan capture timing. One cover of the third group is not complete: D7
waits for the next routed pass.
