Bench: the pixel port took first beats it could not start
=========================================================

The first run of the twelve bench runs on the complete RTL failed six of them
(signoff --only lock,design,bench). Every output word matched the reference
model, and every failure was the same interface fault:

.. code-block:: text

   fail run/test=stalls: BENCH FAIL: 2396 errors
   fail run/test=step2: BENCH FAIL: 4328 errors
   fail run/test=registers: BENCH FAIL: 33 errors
   fail run/test=wrap: BENCH FAIL: 1000 errors
   fail run/test=malformed: BENCH FAIL: 30 errors

pix_ready is registered, and the pixel input decided it from the state of the
beat in its input register. When the last beat of a frame was taken, the port
was still open for one more cycle, so the next frame's first beat was taken
before the displacement word, the ring hold-off or a new ENABLE were known.
pix_ready then dropped inside the frame, and a frame could start after ENABLE
had been cleared.

The fix (c2b9235) counts at the port the beats that a frame still owes, so the
port decides one cycle ahead. A first beat taken while the port was open
between frames always starts its frame, which an assertion in lsa_pixin
checks. Any other pix_sof closes the port and waits in the input register
until its frame can start. Commands and ENABLE now close the port and are
applied once it is closed and empty. The skid register was no longer needed
and was removed.

==========  =======================  ======================
Runs        before                   after
==========  =======================  ======================
passing     6 of 12                  12 of 12
frames      256 cycles (workload)    256 cycles (workload)
==========  =======================  ======================
