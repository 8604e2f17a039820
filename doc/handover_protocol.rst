Veronica-IFP read ID and corner-turn handover
=============================================

The gather engine at the top reads every beat of a group with its own single
beat AXI4 read, under a free ID of the 64-entry ID table, and the responses
return in any order. Each partition fills one corner-turn half at a time and
hands it to its lanes when the 256th beat is written. Because a beat carries
no half select, the top must never start a group on a partition before that
partition's previous group has landed and its fill half is free. Two Murphi
models check this handover, the message model ``handover_messages.m`` and
the cycle model ``return_pipeline.m`` in ``model/murphi``. The protocol itself
is given in the Veronica-IFP specification (sections "Gather", "Return path"
and "Corner turn").

Models
------

Both models are cut to the smallest size at which reads collide: three IDs,
two steps per group, two partitions and two halves in each partition. Groups
alternate between the partitions as at full size. Each partition numbers its
own groups modulo 4, and that number stands for the group and row that the
top keeps in its three-entry queue. Beats carry the partition, group number
and step of the address they were read from, so that a beat written into the
wrong half, step or partition is seen.

The message model has the gather, the ID table, the frame store, the return
path, the corner-turn halves, the lanes and the merge as processes. The frame
store holds every outstanding read and returns any of them at any time, with
an OKAY or an error response. The return path to each partition keeps its
order. Any free ID may be taken, so every allocation order is covered. A beat
that arrives at a half that is full or being read, a response for a free ID
and a read issued under a held ID stop the run as errors. The top's copy of
``fill_ready`` is void from the last landing of a group until it is sampled
again, which stands for the wait that the cycle model measures.

The cycle model fires one rule per core cycle and updates every register from
the values of the cycle before. It holds the ID table, a first-in first-out
free list, the R input register, the steering register, each partition's
input register, the top's landing delay that frees the ID, the landed
counter and settle counter per partition, ``fill_ready`` as registered in the
partition and again at the top, the halves and the group queues. In each
cycle the frame store may return one held read, the gather may be held (as by
``m_axi_arready`` low or the scene control), and each partition's lanes may
move on or wait. These are the only stalls. There are no bypasses: an ID freed
in cycle 4 is issued again from cycle 5, and ``fill_ready`` is formed from the
partition's next state, so the value registered at the end of a write cycle
already shows that write.

Properties
----------

==================  ==========================================================  ========
property            check                                                       models
==================  ==========================================================  ========
ownership           every ID is either held or in the free list exactly once    cycle
ownership           no ID is held by two reads, and a read in flight holds its  both
                    ID until its beat is written
ownership           no beat is written into a half that is full or being read   both
data                every beat lands in the half of its own group, at its own   both
                    step, in its own partition, and no step is written twice
data                the lanes take a half only when every step has landed, and  both
                    only the partition's next group in order
order               the queue head names the group of every last spectrum, and  both
                    the queue never overflows or underflows
deadlock            every state has a successor that differs from it            both
drain               from every state, a state is reachable in which no read is  both
                    outstanding and every queue is empty
==================  ==========================================================  ========

Results
-------

``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16
-pthread`` and runs it on two pinned threads, with a limit of 300 s.

==================  =========  ===========  ======  ===========
model               states     rules fired  time    result
==================  =========  ===========  ======  ===========
handover_messages   156,172    773,774      5 s     no error
return_pipeline     113,771    1,498,968    22 s    no error
==================  =========  ===========  ======  ===========

Wait after the last landing
---------------------------

Let cycle *t* be the bank write of a group's last beat on a partition. The
top's landed counter reaches zero at the end of cycle *t*, and the gather may
start the partition's next group in cycle ``t + 1 + FILL_READY_WAIT`` at the
earliest. The top samples its own register of ``fill_ready``, so in cycle *c*
it sees the partition state that followed cycle ``c - 2``. With
``FILL_READY_WAIT = 1`` the first sample already shows the handover of cycle
*t*, whatever the group length and whatever the value shown while the half
was filling.

``FILL_READY_WAIT`` is set to 1. A value of 0 also passes, because
``fill_ready`` drops with the first beat of a fill and a group has more than
one beat, so the stale value seen in cycle ``t + 1`` is already low. That
margin disappears when ``fill_ready`` means only "the fill half is free", and
the run below then fails with 0. A larger value costs one cycle for each group
of 256 beats and is safe (3 was run).

=======================================  =====  ========  ===========================
fill_ready                               wait   states    result
=======================================  =====  ========  ===========================
next state, no beat in the fill half     0      105,515   no error
next state, no beat in the fill half     1      113,771   no error
next state, no beat in the fill half     3      286,467   no error
next state, fill half free only          0      12,150    beat into a full half
next state, fill half free only          1      113,771   no error
present state, no beat in the fill half  0      27,941    beat into a full half
present state, no beat in the fill half  1      180,867   no error
present state, 3 steps a group           0      447,299   no error
=======================================  =====  ========  ===========================

A ``fill_ready`` registered from the present state of the partition is one
cycle older, and the runs show that it needs a wait of 1 at two steps but
none at three. At 256 steps the first write of a group lies at least 255
cycles before its last, so the same argument gives 0 there. The full size was
not run.

Counterexamples
---------------

Each counterexample below was found by a run of ``make model-faults``, which
changes the constants named in ``model/murphi/faults.txt``, checks that every
change was applied, and expects the run to stop on the message given there.
Groups are numbered across the scene, so partition 0 holds groups 0, 2 and 4.
The cycle traces count from the core reset.

Fill ready without the beat term, wait 0 (cycle model). Groups 0 and 2 fill
both halves of partition 0 while its lanes wait. The beats of group 2 are
written in cycles 14 and 15, and the fill pointer returns to half 0, which
still holds group 0.

=====  ================================  =============  ====  ===========
cycle  event on partition 0              halves 0, 1    fill  fill_ready
                                                              at the top
=====  ================================  =============  ====  ===========
14     group 2 step 0 written            full, free     1     1
15     group 2 step 1 written            full, filling  1     1
16     landed count 0, group 4 started   full, full     0     1
21     group 4 step 0 arrives            full, full     0     0
=====  ================================  =============  ====  ===========

The write in cycle 21 goes into half 0 over group 0. With a wait of 1 the
start in cycle 17 sees 0 and waits for the lanes.

Present-state fill_ready, wait 0 (cycle model). The same sequence one cycle
later: group 2 is written in cycles 15 and 16, the top sees in cycle 17 the
value formed from cycle 15, before the first write, and starts group 4. Its
first beat reaches half 0, still full with group 0, in cycle 22.

ID freed in cycle 3, wait 0 (cycle model). The landed count reaches zero one
cycle before the last write, and the gather starts group 4 in cycle 14, the
cycle of group 2's last write, on a value formed before its first write. The
first beat of group 4 lands in a full half in cycle 19. With the wait of 1 the early free passes, so the wait also covers a free
that runs one cycle ahead of the write.

Start on fill_ready alone (both models). Without the landed condition the
gather starts group 2 on partition 0 in cycle 12, before any beat of group 0
has landed, because ``fill_ready`` at the top is still high. Both groups then
fill half 0, and step 0 of group 2 is written over step 0 of group 0 ("step
written twice in one fill").

ID freed at the table read (message model). When the ID and the landed count
are released as the response is steered, beats of groups 0, 2 and 4 can all
be queued on the way to partition 0 before the first is written. Groups 0 and
2 then fill both halves, and the first beat of group 4 meets a full half.

Queue popped at the stream output (message model). If the top pops its queue
when the last packet leaves the stream, and not when the partition hands over
the last word of the group's last burst, a last packet held in the merge
buffer keeps its entry. Partition 0's lanes can meanwhile read and release
the next half, and a fourth group starts: "group queue overflow". The
specification pops on the partition handshake, so the merge buffer must carry
the pixel and row of every spectrum it holds.

Decisions in the models
-----------------------

* The gather serves groups in order and issues every step of a group before
  it starts the next, so the number of reads not yet landed equals the beats
  of the group not yet written. A landed counter that only counts issued reads
  would be zero at a group start and would let a second group in.
* A group waits for its own partition even while another partition is ready.
* The wait is counted from the last bank write, which is also the cycle that
  frees its ID, as defined above.
* A lane emits the last spectrum of a group before it reads the next half,
  because its pair periods follow each other. The three-entry queue depends
  on it.
* The queue is popped on the partition handshake of the last word of the
  group's last burst. A push and a pop in one cycle are allowed only when
  the queue holds fewer than three entries before the pop.
* Error responses are written and freed like data. The message model chooses
  OKAY or an error for every response, and the cycle model has no RRESP.
* Core reset is not a rule. It returns every variable to the start state,
  frame store included, since the interconnect is reset with the core. A
  reset rule would make the start state reachable from everywhere and would
  hide deadlocks and states that cannot drain.

What the models leave out
-------------------------

* The full size (64 IDs, 256 steps, four partitions) is not run. Only the
  argument above carries the wait to 256 steps.
* The cycle model allocates IDs in free-list order. The other orders are
  covered only in the message model, which has no cycle timing.
* The address path between the ID allocation and the AR channel, the
  registration table and the address arithmetic are not modelled. The
  frame store accepts every read in the cycle it is issued.
* Inside a pair period, the lanes' reads, their stalls behind beat writes and
  the copy pass are not modelled. The lanes hold a half for any number of
  cycles and then release it.
* The merge arbitration, the merge buffer (beyond the two held packets of the
  message model), the stream backpressure and the register port are not
  modelled.
* Pixel data is not modelled. A beat carries only its partition, group and
  step.

Running
-------

The make include ``model/murphi/model.mk`` defines ``model``, which runs both
models and fails on any error, deadlock, failed drain property or time-out,
and ``model-faults``, which runs every line of ``model/murphi/faults.txt``.
Both need the Debian package ``rumur`` and install nothing. They run outside
CI. ``model`` takes about a minute and ``model-faults``, which runs on one
thread so that every run stops on the same error, about eleven.
