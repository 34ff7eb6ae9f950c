Model check of the mover
========================

The displacement mover writes a partition's SRAMs and stash while lookups
keep reading them, and it starts each update from the probe that the
update's own lookup slot made, which its queue entry keeps current through
the mover's later writes. Two small Murphi models check that this protocol
loses no entry, stores no key twice, keeps the order of updates and always
answers. They are in ``model/murphi`` and are checked with Rumur.

Running the models
------------------

Install the Debian package ``rumur`` and run ``make model``. The target
generates each verifier in ``build/model``, compiles it with
``cc -O2 -mcx16`` for any x86-64 host, and runs it on two threads. A model
passes only when the verifier exits 0, prints ``No error found`` and
reports its state count. An error, a deadlock, an unproven liveness
property, a missing ``rumur`` or a run longer than 300 s fails the target.
The log of each run stays in ``build/model/NAME.log``, with the error trace
when there is one.

``make model-fault`` shows that the pipeline model's start assertion can
fail (section Fault run). It builds a faulty copy of the model in
``build/model`` and passes only when that copy stops on the assertion
within the same 300 s.

Both models use the smallest size at which requests collide: one
partition, one map of two rows, two tables of two slots per bucket, a stash
of two entries and ``PATH_MAX`` of 3.

Keys and fillers
~~~~~~~~~~~~~~~~

Three keys (A, B and C) are named by the requests. They cannot start a
cuckoo walk on their own, because the four slots of a key's two buckets
then hold at most the two other keys. The models therefore also insert
filler entries, which are new keys every time and are never deleted. A
filler has the same row in both tables, and the models count the fillers
with each row rather than name them.

Key A has row 0 in both tables, because the two rows of one table are
interchangeable. The victim bits ``h[24]`` to ``h[27]`` are chosen afresh
at each insert. In the message model this covers every fixed choice,
because the bits are used only by the insert that reads them. The
pipeline model's queue also compares ``h[24]`` and ``h[25]`` with the
mover's writes while an update waits, which section Pipeline model covers.

Lookups
~~~~~~~

A lookup's result is a function of the SRAMs and the stash at the edge at
which it reads them. Both models therefore check every lookup property as
an invariant on the partition state after every edge, for every key. Their
lookups carry no key or result of their own.

Message model
-------------

``mover_msgs.m`` has the mover, the partition and one requester. The mover
sends PROBE, WRITE, SWAP, PLACE, STASH_WRITE and STASH_CLEAR over a
one-place command channel, and the partition answers PROBE and SWAP over a
one-place result channel. The mover carries out UPSERT and DELETE of the
three keys and inserts of fillers, one at a time, with the walk exactly as
the interface's Updates section gives it. It keeps its own copy of the
stash valid bits.

A message that the receiver does not expect is an error. The mover rejects
a probe result unless it waits for one, a swap result unless it waits for
one, and any other result. The partition rejects a WRITE over an entry
other than the one that the mover means to replace or clear, a SWAP whose
victim is not in its slot or whose reserve holds another entry, a PLACE
into a full slot or from a reserve that holds another entry, a
STASH_WRITE over another key and a STASH_CLEAR of another entry.

The rows of B and C are chosen in the start state. B and C are
interchangeable, so only one order of their rows is checked. Only key A
takes two values (B and C take one), and at most four fillers are
inserted. Timing, the request pipeline, key 0, AHB-Lite and map clear are
left out. Key 0 is left out to keep the run under five minutes.

Pipeline model
--------------

``mover_pipe.m`` runs the same mover and partition one clock edge at a
time. An update is entered when its probe is on the ``lk_`` channel. Its
probe reads the partition two edges later, and its result reaches the mover
five cycles after the ``lk_`` cycle. A mover command is sent only in a
cycle in which the ``lk_`` channel is free, is registered by the partition
at the end of that cycle, and writes or reads at the next edge. A PROBE or
SWAP result reaches the mover four cycles after the command. The mover
hashes each victim in one cycle before it sends the next SWAP, as the RTL's
two-stage hash does from release 2.4 (two cycles in the model before it).

The mover queue holds two updates, the running one included. Each entry
keeps what its probe read at edge 8: where the key was found, or on a miss
the empty slots of its two buckets and the victim. Every later write of the
mover reaches the queue at the edge at which it writes the SRAMs, where the
RTL's registered mark takes effect, and the entry takes it as the RTL's
queue does. A written slot is taken off the empty slots, and a victim
written with a key (by a WRITE that is not a delete, a PLACE, or a SWAP
after the walk's first) is taken from the command. A write that lands
before the result is registered is applied to the result on its way, under
the rules that the RTL applies when the result arrives, which gives the
same entry. Only the rules of the plan (section The mover) mark an entry
stale, and a stale entry is probed again with PROBE before it is carried
out. The mover starts every update from what its entry keeps, never from
the tables.

The RTL registers the result at edge 12, so a write that lands at edge 12
is taken under the rules before arrival, and the model does the same. These
differ from the later rules only for a hit, which a walk's first SWAP into
its victim slot marks stale before arrival but not after. The model's
mover can start an update at edge 11, one cycle before the RTL's. No write
can land on it at edge 12 then, because such a write is sent while the
mover is still busy with the update ahead. The RTL's mover also waits one
cycle for a pending mark before it starts an update. In the model a write
reaches the queue at the edge at which it lands, and the mover that sent
it starts no update before then.

The model does not keep an update's victim slot. It keeps a victim for each
slot of the two buckets instead, and stores one only where it differs from
the slot, so that a queue that keeps its victims current adds no states.
Where a walk's first SWAP into the buckets of a queued update of another
key is compared with the victim slot (on a miss, and on any probe before it
arrives), the model marks the update stale or leaves it, at random, as if
the SWAP had or had not written that slot. The update's own walk takes any
victim slot later. Every fixed choice of ``h[24]`` and ``h[25]`` is among
these runs. An update of the walk's own key has the walk's victim slot, so
that SWAP marks it stale. With a queue of two, only one waiting update can
meet a SWAP.

From release 2.3 the RTL takes an update out of its queue when it starts
it, while the model keeps the running update at the head. The running
update takes no writes, because its entry is never read again.

The ``lk_`` channel carries a lookup in any cycle, at random, except where
an update's own probe takes it. A waiting mover command gets a free cycle
within eight cycles, which is the lead time of the bubble that it asks for.
The model leaves out how the mover decides to ask for a bubble, the
response queue and its bubble, key 0 and the stash insert that it makes,
AHB-Lite and map clear with its CLEAR_ROW and CLEAR_MAP marks. With one
partition and one map, the queue's compares of partition and map always
match. Every key takes one value and at most two fillers are inserted.
Every key and filler has row 0 in both tables, except that in a second
start state B moves to row 1 of table 1 and C to row 1 of table 0. A run
with the rows of B and C free, as in the message model, had not finished
after 290 s on one thread.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - How it is checked
   * - A lookup of a live key never misses, and sees the last value
       written in acceptance order or the pending one.
     - Invariant on every key after every edge, against a reference map
       that takes each update at its response. The key of the update in
       progress may show its old or its new state.
   * - A key is stored at most once in the tables and the stash.
     - Invariant. The fillers with each row are counted against the number
       inserted, so none is lost or copied.
   * - Updates of one key take effect in acceptance order.
     - The response status and the returned old value are checked against
       the reference map (INSERTED or FULL only for an absent key,
       REPLACED and DELETED with the stored value, NOTFOUND only for an
       absent key).
   * - FULL changes nothing.
     - No command of the update was applied.
   * - A walk that comes back to a bucket loses no entry.
     - The invariants above during every walk, with the location of
       INSERTED checked to still hold the new key at the response.
   * - Every accepted update is answered.
     - Deadlock detection, and a liveness property that an idle mover
       with an empty queue can always be reached.
   * - An update starts from a current probe (pipeline model).
     - Assertion at each start that the entry's hit and where, its empty
       slots and every victim that it keeps equal a probe of the tables at
       that edge. The check covers the victim of a miss even where an empty
       slot remains.
   * - The mover never acts on a PROBE or SWAP result older than a write
       (pipeline model).
     - A flag is set on the mover's own result when a write lands after its
       read, and the mover must not use a flagged result.
   * - The ``lk_`` and ``mv_`` channels never reach the partition in the
       same cycle (pipeline model).
     - Assertion at every edge.
   * - The writes count in ``resp_where`` equals the SRAM writes made.
     - Assertion at each response.

What had to be decided
----------------------

The specification leaves open when the mover answers relative to its last
write. Both models answer an update only after its last command has reached
the partition. The design can answer earlier, because a lookup accepted
after the response reads the SRAMs at least eight clocks later.

The interface ends a walk "when both slots of the bucket were written by
this insert". With ``PATH_MAX`` of 3 and steps that alternate between the
tables, no bucket can have both slots on the path, so this rule never
fires. It is kept in both models.

With three keys and two fillers, no update that misses can wait behind a
walk in the pipeline model. The walking update's buckets then hold four of
the five entries and the walk carries the fifth, so a waiting update is of
a stored key, and only an update of the walking key itself misses, which
the walk's first SWAP marks stale.
The rule that takes a victim from a later step of the walk ahead is
therefore not exercised by ``make model``. A one-off copy with a third
filler exercises it and found no error in 13,889,158 states (643 s on two
threads). The copy runs past five minutes, so it is not part of ``make
model``, and the fault run uses that size.

The message model is unchanged. It carries one update at a time, so no
write falls between a probe and its use, and the partition's first empty
slot, which it still returns on a miss, is the one that the queue finds in
the empty slots of the new index.

Results
-------

The last run of ``make model`` gave these figures on two threads, with
other jobs on the machine. The whole target, with generation and
compilation, took 5 min 34 s. A run of ``mover_pipe`` alone on a quiet
machine took 194 s. The last row is from the last run of ``make
model-fault``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 15 25

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``mover_msgs``
     - 4,290,700
     - 5,103,678
     - 74 s
     - No error found
   * - ``mover_pipe``
     - 4,819,560
     - 10,172,158
     - 207 s
     - No error found
   * - ``mover_pipe_fault`` (``make model-fault``)
     - 2,595,338
     - 5,090,153
     - 60 s
     - Start assertion failed, as required

Release 2.4's pipeline model, which marked every queued update stale at
each write, had 4,900,024 states and took 174 s alone on the same machine.
The kept probes add no
states while they stay current, and an update is probed again less often
than under that rule.

With the rules of the interface and the plan, neither model found an error
at these sizes. Two changed rules were also run, to see what each rule
guards. Those runs were one-off copies in ``build/model`` and are not part
of ``make model``.

Without the rule that a walk takes the other slot of a bucket where this
insert has already written, the message model failed after 958,808 states.
A walk that comes back to its first bucket took the new key as its third
victim. The new key was moved to the stash and INSERTED named a slot that
held another key. No entry was lost or stored twice, because every SWAP
keeps its victim in the reserve entry. The rule is what keeps the location
of INSERTED true.

Under release 2.4's rule, when the mover marked only the queued updates
whose probe had already read the SRAMs, and not one whose probe was still
in the partition's command register, the pipeline model failed after 3,678
states. Two UPSERTs of one new key were on the ``lk_`` channel four cycles
apart, and the first one's WRITE was sent in the cycle that ends with the
second probe's SRAM read, so it landed one edge after that read. The
second update would have inserted the key a second time. The queue now
takes every write sent from the cycle after the ``lk_`` cycle, and the
WRITE of the entry's own key marks it stale.

No change to the specification was needed.

Fault run
---------

The faulty copy of the pipeline model takes no victim from a later SWAP or
PLACE of the walk ahead, as a queue would that kept the victim of its
probe. It also has a third filler, for the reason given above. It failed on
the start assertion (``update started from a kept probe that differs from
the tables``) after 39 steps, in the run of the crossed rows:

#. A, B, F1 and F2 were inserted into table 0 slots 0 and 1 and table 1
   slots 0 and 1, with one write each.
#. F3 walked from table 1 slot 0. F1 moved to table 0 slot 0, A to table 1
   slot 1 and F2 to stash entry 0.
#. UPSERT C was accepted during the walk, and its probe read the SRAMs
   after F1's SWAP and before A's. Row 0 of table 1 is one of C's buckets.
#. When C started, its entry held F2 as the victim of table 1 slot 1,
   which held A.

C had an empty slot in row 1 of table 0, so a mover with that fault would
not have used the victim. The model's assertion compares the victim of
every miss, while the testbench's probe tracking check compares it only
where no empty slot remains, so the second form of the bench case below is
the one that the testbench sees.

Bench cases
-----------

Each case below comes from one of the failing runs. A testbench finds the
keys with its reference hash.

Walk that comes back to its first bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a map of two rows (size 1) and five keys K1 to K5 in one partition,
with the same row in table 0 and the same row in table 1. K5 must have
``h[24]`` to ``h[27]`` all 0, and the partition's stash must be empty.

#. UPSERT K1, K2, K3 and K4, each after the last one's response. They go to
   table 0 slots 0 and 1 and table 1 slots 0 and 1, with one write each.
#. UPSERT K5. The response is INSERTED at table 0, slot 0, with 3 writes.
   K1 moves to table 1 slot 0, K3 to table 0 slot 1 and K2 to stash
   entry 0. The moved entries counter rises by 3 and the stash inserts
   counter by 1.
#. LOOKUP each of the five keys in every cycle from K5's acceptance until
   after its response. Every lookup hits with the key's value.

Second update of a key in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no other traffic, accept UPSERT K with value V1 for a new key K, and
then UPSERT K with value V2 after a gap of *g* cycles, for each *g* from 1
to 12. The model failed at a gap of 4.

#. The first response is INSERTED with V1, and the second is REPLACED with
   V1.
#. After both responses, LOOKUP K hits with V2.
#. DELETE K is DELETED with V2, and a LOOKUP K after that response is a
   MISS. A second copy of K would hit here.

Repeat the case with DELETE K as the second request. The responses are
INSERTED and DELETED, and a later LOOKUP K is a MISS.

Victim written by the walk ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a map of two rows (size 1) in one partition and these keys: A with row
0 in both tables, B with row 0 in table 0 and row 1 in table 1, C with row
1 in table 0 and row 0 in table 1, and F1, F2 and F3 with row 0 in both
tables. F3 must have ``h[24]`` at 1 and ``h[25]`` to ``h[27]`` at 0, and C
must have ``h[24]`` and ``h[25]`` at 1. The partition's stash must be empty.

#. UPSERT A, B, F1 and F2, each after the last one's response. They go to
   table 0 slots 0 and 1 and table 1 slots 0 and 1.
#. UPSERT F3, and then UPSERT C *g* cycles after it, for each *g* from 1
   to 40. F3's response is INSERTED at table 1, slot 0, with 3 writes, and
   leaves A in table 1 slot 1 and F2 in stash entry 0.
#. C's response is INSERTED at table 0, slot 0 of row 1, with one write.
#. After both responses, LOOKUP each of the six keys. Every lookup hits.

Repeat the case with two more keys, D and E with row 1 in both tables,
inserted first into table 0 row 1. C then has no empty slot and walks from
table 1 slot 1, so its response is INSERTED at that slot, and every lookup
of the eight keys hits. A victim kept from the probe would carry a second
copy of F2 into stash entry 1 in place of A, LOOKUP A would miss, and the
probe tracking check would report the victim at C's start.
