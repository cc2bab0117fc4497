Model checks
============

The slice's per-tag ordering is model-checked in Murphi before its RTL is written. ``model/murphi/messages.m`` holds the messages between the parser, one slice, the AXI port, host memory and the register ring, where a message that a state does not expect fails an assertion. ``model/murphi/context_pipeline.m`` holds the slice's context stage and the PRDT lookup path cycle by cycle, with the stalls that the specification states and no others. ``make model`` runs ``model/murphi/run.sh``, which translates each model with rumur (Debian package ``rumur``), compiles the verifier with ``cc -O2 -mcx16``, runs it on four threads with deadlock detection on, and exits non-zero on any error. The models are not part of CI.

Message model
-------------

A host opens and closes tags over the ring, and a device sends DATA IN frames and RTTs that the parser accepts against the top's registered copy of the slices' accept bits. An accepted frame's descriptor passes through the descriptor pipeline into the slice's queue. The slice splits each frame at PRDT entry and line edges. DATA IN pieces are merged into the tag's partial line, which is issued under the four conditions of the interface (DATA IN). An issued line goes to the hazard table, which holds it while an in-flight write of the same line has an overlapping byte enable, and then to the issue stage, which sends AW and W. Writes land in host memory and their B responses return in any order across write IDs, with OKAY or an error. RTT pieces become reads that return in order, with OKAY or an error. PRDT refills return with OKAY or an error. The slice's clocks stop when ``wake`` falls, and a sleeping slice takes no step. ``DRAIN.REQUEST`` stops the parser, and after ``DRAIN.IDLE`` reads 1 the host may assert ``rst_core_n`` alone, which returns the model to its start state.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - tags
     - 2 in one slice. Tag 0 is opened for DATA IN, tag 1 for either direction.
   * - host memory
     - 3 lines of 2 words (a word stands for 4 bytes, a line for 64)
   * - PRDT
     - 2 entries a tag. Tag 0 maps its 3 words to the second word of line 0 and both words of line 1, so a frame can cross a line edge inside an entry and an entry edge inside a line. Tag 1 maps its 2 words to the first word of line 0 and line 2.
   * - frames
     - 2 DATA IN frames for each use of tag 0 and 1 DATA IN frame or RTT for tag 1, at any offset and length inside the expected length, so frames of tag 0 can overlap
   * - queues
     - descriptor pipeline 1 and slice descriptor queue 2 with 2 credits for both, hazard table 2 write IDs, reads in flight 1
   * - errors
     - any write, read or refill may return an error while no tag is failed

These properties are checked in every state or at the step named.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - When a close completes, every word of a DATA IN tag that did not fail equals the last accepted frame that carried it, and words that no frame carried are unwritten. Read data is the host's data at the tag's own addresses.
   * - order
     - Two write entries in flight never share a byte.
   * - ownership
     - A partial line (one for each tag) and a write entry (one for each write ID) belong to an open tag and cover only that tag's buffer.
   * - close
     - A closed tag has nothing anywhere: no descriptor, partial line, line, write, read or refill. Every descriptor, response and refill that reaches the slice finds its tag open, and no descriptor arrives after the close has taken the tag's frames as known.
   * - sleep
     - A sleeping slice has no open tag and nothing outstanding, and no descriptor or response reaches it.
   * - drain
     - From ``DRAIN.IDLE`` reading 1 until the reset, nothing is outstanding.
   * - progress
     - Whenever work is pending that needs no host action, some step of the block or the AXI port is enabled. Murphi's deadlock check also runs and finds no state whose only steps lead back to itself.

The model leaves out the other slices, so it does not cover the top's AXI arbitration or the data-out reservation between RTTs, which the testbench covers (``rtt_order``). A dropped frame changes nothing but ``DROP_COUNT``, so only accepted frames are modelled, and frames for wrong-direction or out-of-range tags, frames past the last PRDT entry and the range check of RTT counts are left out. The model's window holds the whole PRDT, so each use has one refill at open, and window changes are in the pipeline model. The host has one ring access at a time, a closed tag's buffer is forgotten once checked, and reset is taken only after drain. At most one tag is failed at a time.

Context pipeline model
----------------------

Each core cycle the context stage takes one piece from its two sources, the intake for DATA IN beats and the RTT read generator, which take turns when both have a piece waiting. It follows the table of the specification (Context update): the piece must start at the tag's position, its length is the least of the bytes left in the beat, the entry and the line, the position is advanced by the 18-bit add, and at the end of the entry the next entry becomes current if its lookup has returned. A piece elsewhere walks the PRDT, inside the current entry in one cycle and otherwise by lookups. The lookup path follows the specification (PRDT lookup budget) edge by edge: the slice's output register, the request register, the wait for the slice's slot, the SRAM read with the window compare, the reply register and the slice's input register. The PRDT cache keeps a window number, a valid bit and rows for each tag. Accepting a refill invalidates the window, the refill lands within a bounded latency, and its rows are written in slots that no lookup claims, with the window made valid after its last row. The other three slices of the bank claim their slots on every other turn, the most that one outstanding lookup allows.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - tags
     - 2. Tag 0 takes DATA IN, tag 1 takes DATA IN or RTTs (one start state each).
   * - units
     - 16 bytes, so a beat is 2 units and a line 4
   * - PRDT
     - 3 entries a tag of 1 or 2 units, at line offsets that put an entry edge inside a beat and a line edge inside an entry, in windows of 2 entries
   * - sources
     - 2 beats a DATA IN tag, one every 4 cycles at most, each at any offset, and 2 RTTs for an RTT tag
   * - intake
     - 2 beats, in order
   * - refill
     - lands within 3 cycles of being accepted

The checks are these. Each piece uses the entry that covers its offset, with the entry start that the PRDT gives, and never crosses the entry's end. After each piece the tag's entry start plus position equals the offset that the source has reached. The bytes received by each tag equal the bytes fed in less those still waiting in its source. A lookup hit returns the entry that was asked for. ``reply_valid`` comes at most 7 cycles after ``lookup_valid``, the reply is written into the context at most 9 cycles after the lookup left the stage, and a refill's writes finish within 8 cycles of landing. No tag waits longer than 72 cycles with a piece at its source.

The model leaves out errors, closes and reuse of a tag, which the message model covers, and the combiner, hazard table and AXI port. Windows hold 2 entries rather than 4 and the intake 2 beats rather than 4. The 72-cycle bound holds for this model's refill latency of at most 3 cycles. In the block a refill takes an AXI read, so a stall that includes a refill is longer by that read's latency.

Results
-------

The final runs of ``model/murphi/run.sh`` on four threads gave these figures.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 19,139,507
     - 94,540,283
     - 164 s
     - no error
   * - ``context_pipeline``
     - 6,882,882
     - 8,181,201
     - 32 s
     - no error

The longest wait in the pipeline model is 72 cycles, found by running with lower limits (71 fails). It is a backward walk. An RTT of tag 1 asks for an offset in the first window after the tag has moved to the second, so the slice refills the first window and walks from entry 0, one lookup at a time, while tag 0 walks back in the same way and their lookups and refills alternate.

Decisions
---------

These rules were needed for the models to pass. Those marked as new are not yet in the specification or the interface.

#. A close takes its tag's accepted frames as known only when the top's copy of the accept bits has cleared and no descriptor of the tag is left in the pipeline to the slice. The slice's 32-cycle wait must cover both paths.
#. The first window is fetched when the tag is opened, so an OPEN that takes effect after ``DRAIN.IDLE`` read 1 starts an AXI read before the reset. The host therefore opens no tag during drain (interface, Drain and idle).
#. ``DRAIN.IDLE`` is formed from the slices' ``busy`` outputs, the descriptor pipeline and the AXI master, so it covers a line that has left its partial-line buffer and waits in the hazard table or the issue queue (interface, Drain and idle).
#. A line of a failed tag that has not yet been sent on AW is dropped. Writes already sent complete, and the close waits for their B responses.
#. A line is issued for the expected length when the bytes received are at least the expected length, so bytes sent twice by the device cannot hold a partial line.
#. A tag whose entry ends before the next entry's lookup reply holds its following pieces (specification, Context update). With 16-byte entries this happens in the second cycle of a beat.
#. New: a miss reply for a tag whose refill completed after the lookup read the bank is retried as a lookup, without a refill. Otherwise the slice fetches the same window again and invalidates the copy that has just landed. In the model that lengthens the longest wait from 72 to 76 cycles, and in the block by a whole refill latency.
#. The hit is decided in the SRAM read cycle from the row's own window number and the valid bit read in that cycle. Within one use of a tag either of the two is enough. The valid bit, cleared when a refill is accepted, is what separates one use of a tag from the next.
#. The intake keeps one order for all DATA IN tags of a slice, so a tag waiting on a refill also holds the beats of the slice's other DATA IN tags behind it (specification, Data flow). A miss stalls only its own tag with respect to other slices and to the slice's RTT reads.

Counterexamples
---------------

Each counterexample found while writing the models, including those of the bad variants below, is a directed case in the testbench run named.

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - directed case
   * - messages
     - A tag is opened, drain is requested and ``DRAIN.IDLE`` reads 1, then the OPEN takes effect and its refill reaches AXI.
     - ``drop_drain``: OPEN, then ``DRAIN.REQUEST`` after its response, with the refill's R held back. ``DRAIN.IDLE`` reads 0 until R returns.
   * - messages
     - A frame's two lines leave the partial-line buffer. One holds a write entry without its AW and the other waits for the hazard table, and a ``DRAIN.IDLE`` that leaves out lines waiting to issue reads 1.
     - ``drop_drain``: a line held behind an overlapping write whose B is delayed, then drain. ``DRAIN.IDLE`` reads 0 until the held line's B returns.
   * - messages
     - The close is taken as known while a frame accepted with the old accept bit is still in the pipeline, so its descriptor reaches a closed tag.
     - ``close``: a CLOSE written just after a frame for the tag is taken at ``tl_rx_``. The frame's bytes are in host memory before ``OPEN`` clears.
   * - messages
     - Two frames of tag 0 write the same word of line 1, the second line is issued while the first is in flight, and the first B returns last, leaving the older data.
     - ``hazard``: two overlapping frames of one tag with the first write's B delayed until after the second's AW.
   * - context pipeline
     - A 16-byte entry ends one cycle after it is entered, while the lookup of the next entry still waits for the port behind the other tag's lookup.
     - ``prdt``: 16-byte entries under back-to-back beats of two tags, with data checked.
   * - context pipeline
     - A next-entry lookup reads the bank while its window's refill is being written, the refill completes, and the miss reply then asks for the same window again.
     - ``prdt``: a refill that lands while a lookup of its tag is in flight. The refill ID carries one AR for the window.
   * - context pipeline
     - Tag 0's beat waits for a refill of its first window after a backward walk, and tag 1's beat waits behind it in the intake.
     - ``prdt``: a forced miss of one DATA IN tag while another tag of the same slice streams. Both complete with correct data.
   * - context pipeline
     - Without the offset compare, tag 0's first beat, at offset 16 bytes, is taken at the tag's position 0 and uses entry 0 instead of entry 1.
     - ``prdt``: frames of one tag that start past offset 0, and frames in falling offset order, across entry edges.
   * - context pipeline
     - With the window number taken from the flip-flops and the valid bit sampled at the reply, a lookup of entry 2 reads a row still holding entry 0, the refill's last write lands before the reply, and the lookup hits on entry 0.
     - ``prdt``: a lookup whose SRAM read falls just before the last refill write of its window, checked by the hit-entry assertion in the RTL.

Bad variants
------------

Each model was also run with a protection removed, to show that its checks fail. Each failing variant stopped within a few seconds. The variants are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - result
   * - messages
     - The close takes the accepted frames as known at once, without the wait.
     - ``descriptor after the close was taken as known``. The trace is open, close, a frame accepted with the old accept bit, and its descriptor arriving after the close.
   * - messages
     - The hazard table gives an entry without comparing lines and byte enables.
     - ``writes in flight share no byte``. With that invariant removed, the close's data check fails instead (``host memory differs from the accepted frames``), after the two writes land in the order opposite to their AWs.
   * - messages
     - The hazard table holds a line on any write of the same line, without the byte-enable compare.
     - No error in 17,185,051 states. The byte-enable compare is needed for throughput only.
   * - context pipeline
     - The context stage takes a piece at the tag's position without comparing its offset.
     - ``piece uses an entry that does not cover its offset``, from tag 0's first beat at offset 16 bytes.
   * - context pipeline
     - The window compare uses the window flip-flops and samples the valid bit at the reply.
     - ``lookup hit returns another entry``. Sampling the valid bit late with the row's window number passes.
