Model check of the mover
========================

The displacement mover writes a partition's SRAMs and stash while lookups
keep reading them, and it starts each update from a probe that may be older
than its own last write. Two small Murphi models check that this protocol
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
at each insert. This covers every fixed choice, because the bits are used
only by the insert that reads them.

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

The mover queue holds two updates. When the mover sends a write (WRITE,
SWAP, PLACE or the stash commands), it marks every queued update whose
probe has already been on the ``lk_`` channel as stale, and a stale update
is probed again with PROBE before it is carried out. There is no bypass.
From release 2.3 the RTL takes an update out of its queue when it starts it,
while the model keeps the running update at the head. The marks are the
same, because the mark of the update that runs is never read.

The ``lk_`` channel carries a lookup in any cycle, at random, except where
an update's own probe takes it. A waiting mover command gets a free cycle
within eight cycles, which is the lead time of the bubble that it asks for.
The model leaves out how the mover decides to ask for a bubble, the
response queue and its bubble, key 0, AHB-Lite and map clear. Every key
takes one value and at most two fillers are inserted. Every key and filler
has row 0 in both tables, except that in a second start state B moves to
row 1 of table 1 and C to row 1 of table 0. A run with the rows of B and C
free, as in the message model, had not finished after 290 s on one thread.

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
   * - The mover never acts on a probe or bucket read older than a write
       (pipeline model).
     - A flag is set on every probe whose read edge came before an applied
       write, and the mover must not use a flagged result.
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

Results
-------

The last runs of ``make model`` gave these figures on two threads. The whole
target, with generation and compilation, took 4 min 35 s.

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
     - 76 s
     - No error found
   * - ``mover_pipe``
     - 4,997,464
     - 10,601,432
     - 184 s
     - No error found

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

When the mover marked only the queued updates whose probe had already read
the SRAMs, and not one whose probe was still in the partition's command
register, the pipeline model failed after 3,678 states. Two UPSERTs of one
new key were on the ``lk_`` channel four cycles apart, and the first one's
WRITE was sent in the cycle that ends with the second probe's SRAM read, so
it landed one edge after that read. The second update would have inserted
the key a second time. The plan's rule, which marks every queued update whose probe
has been on the ``lk_`` channel, passes.

No change to the specification was needed.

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
