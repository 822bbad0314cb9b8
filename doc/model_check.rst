Model check of the cuckoo table
===============================

The insert engine of each slice moves cuckoo entries while lookups read the
same banks, and no entry may become unfindable. Two small Murphi models check
this protocol before its RTL is written. ``move_protocol.m`` describes the
protocol as messages between the management path, the insert engine and the
banks. ``bank_pipeline.m`` describes the bank pipeline cycle by cycle, with the
bank words, the bank output registers, the lookup contexts, the engine's
read-modify-write and its path registers. Both are in ``model/murphi/``.

You run them with ``make model``, which calls ``model/murphi/run.sh``. The
script needs the Debian package ``rumur``. It generates each verifier, compiles
it with ``cc -O2 -mcx16 ... -lpthread``, runs it with two threads and a limit of
300 s, and prints the states, rules fired and seconds of every run. It exits
non-zero when a correct model reports an error, when a broken variant does not
fail with its expected message, or when a run times out. Build outputs go to
``build/model`` (``MODEL_BUILD`` overrides it).

CI runs the whole check, every model and every broken variant at the sizes
below, as a step of ``make test``, and ``.ci/run`` installs ``rumur`` and
``gcc`` for it. The script takes 95 to 110 s on two threads (section Results),
so CI runs it in full rather than in a reduced configuration.

Move protocol model
-------------------

The management path sends one insert or delete at a time and waits for its
response. The engine plans the command, then carries out each bank write as a
read-modify-write of one bank word: a read request, the read data, a write
request with the merged word and a write acknowledge. A lookup takes a context,
reads its bucket in both banks in one bank access, verifies its candidate
against the record (host and present flag) and answers from the oldest context.
A waiting lookup has priority over the engine for the bank. Every receive rule
checks that its state expects the message, and an unexpected message is an
error.

.. list-table:: Size of the move protocol model
   :header-rows: 1

   * - item
     - size
   * - keys
     - 3 (A, B, C), each with its own host index
   * - banks
     - 2 banks of 2 buckets of 2 slots
   * - buckets of A, B, C
     - A (0,0) and (1,1), B (0,1) and (1,1), C (0,0) and (1,0)
   * - fixed entries
     - 4 slots hold entries of other keys that never move: bank 0 bucket 0
       slot 1, both slots of bank 1 bucket 0, bank 1 bucket 1 slot 1
   * - displacement path
     - up to 2 moves (insert of C moves A, and B when B sits in (1,1))
   * - lookup contexts
     - 2, with arrival numbers modulo 4

The engine may take any free slot of the key, and when there is none any path
of up to two moves, so the model covers every fixed search order of the
design. It checks:

* a key whose insert has been answered and whose delete has not been requested
  is in one of its buckets in every state (findability);
* every entry sits in one of its key's buckets and carries its key's own host
  index, and the fixed entries are never overwritten (data);
* with the engine idle, every present key has exactly one copy and every absent
  key none;
* a lookup whose bank read comes after the insert response and whose verify
  ends before the delete request finds the key with its own host index, and a
  lookup whose bank read comes after the delete response and ends before the
  next insert request misses;
* lookups answer in arrival order;
* no state is a deadlock (the default stuttering check of the verifier).

The model leaves out the path search reads (the engine plans from the table in
one step, which holds because the engine is the only writer of the banks and
runs one command at a time), tag aliases, record port contention, the clear
sweep and resets.

Bank pipeline model
-------------------

Each cycle the model takes two inputs, whether a lookup starts and for which
key, and whether the record port serves lookups in this cycle. Management
commands start between cycles while the engine is idle. The banks behave as
the SRAM models do: a read in cycle t loads the bank output register, which is
valid in cycle t+1 and holds until the next read. The model keeps the stalls
and bypasses that the specification states, and no others:

* a lookup reads its bucket of every bank in one cycle, and the engine gets the
  banks only in a cycle that no lookup uses;
* in the next cycle the lookup compares all slots and registers the hit mask
  and the host index of every hit, and it never reads the banks again;
* the record port verifies one candidate of the oldest verifying context per
  free cycle, in candidate order, until one verifies or the mask is empty;
* the engine reads a bank word, captures the bank output in the next cycle,
  merges its slot, and writes the word in that cycle or, when a lookup takes
  the cycle, in the first free one;
* moves run from the free end backwards, and the present flag is written in the
  cycle after the last bank write.

.. list-table:: Size of the bank pipeline model
   :header-rows: 1

   * - item
     - size
   * - keys
     - 3 (X, Y, Z), each with its own host index
   * - banks
     - 2 banks of 2 buckets of 2 slots
   * - buckets and tags
     - X bank 0 bucket 0 and bank 1 bucket 1, tag 1; Y bank 0 bucket 0 and
       bank 1 bucket 0, tag 1 (an alias of X); Z as Y, tag 2
   * - fixed entries
     - both slots of bank 1 bucket 0
   * - displacement path
     - 1 move (an insert of Y or Z into a full bank 0 bucket moves X)
   * - lookup contexts
     - 2

It checks that a lookup of a present key always gets a candidate that verifies
and returns the key's own host index, including with the alias Y in the
preferred slot and a move of X in flight. It checks that the banks always hold
exactly what the engine meant to write (no engine write is lost to a lookup,
and the merge never changes the other slot of the word), together with the
findability, single copy, order and deadlock checks of the first model.

The model leaves out paths of two or more moves (the first model covers them),
the path search reads, the record read-modify-write stage and its forwarding,
the spacing of one lookup every seven cycles (a lookup may start in any cycle,
which only adds behaviour), the clear sweep, resets and scan.

Results
-------

Every run used two threads on the development server. The figures are from the
model check step of a ``make test`` run, which runs it as CI does. For a broken
variant the verifier stops at the first error, and the states explored before
it vary from run to run with the thread schedule.

.. list-table:: Model check runs
   :header-rows: 1

   * - run
     - switch
     - result
     - states
     - rules fired
     - seconds
   * - move_protocol
     - none
     - no error
     - 564,840
     - 1,572,228
     - 17
   * - move_protocol_engine_first
     - ``ENGINE_FIRST``
     - no error
     - 618,452
     - 1,768,600
     - 19
   * - move_protocol_forward_moves
     - ``FORWARD_MOVES``
     - present key findable failed
     - 8,694
     - 19,836
     - 0
   * - move_protocol_early_done
     - ``EARLY_DONE``
     - present key findable failed
     - 155
     - 248
     - 0
   * - move_protocol_start_only_window
     - ``START_ONLY_WINDOW``
     - present key missed
     - 15,461
     - 35,583
     - 0
   * - bank_pipeline
     - none
     - no error
     - 1,945,404
     - 4,955,688
     - 40
   * - bank_pipeline_reread_banks
     - ``REREAD_BANKS``
     - present key not verified
     - 157,500
     - 427,513
     - 3
   * - bank_pipeline_no_write_stall
     - ``NO_WRITE_STALL``
     - engine writes land failed
     - 49
     - 99
     - 0
   * - bank_pipeline_late_merge
     - ``LATE_MERGE``
     - engine writes land failed
     - 394
     - 1,041
     - 0

The whole script took 109 s in that run, of which about 30 s went to generating
and compiling the nine verifiers, and 95 s in a run of ``make model`` alone on
the same server. No correct model reported an error or a deadlock, so neither
model had to be cut down.

Each broken variant is a constant at the top of its model that ``run.sh``
switches with ``sed``, and the script requires the stated failure:

* ``FORWARD_MOVES`` writes the new key first and walks the chain forwards, so
  the displaced key is overwritten before its copy exists;
* ``EARLY_DONE`` answers the command when the last write is sent rather than
  performed;
* ``START_ONLY_WINDOW`` expects a find for every lookup whose bank read sees
  the key present, even when a delete is requested before its verify ends;
* ``REREAD_BANKS`` registers only the first host index and reads the bank again
  for each later candidate;
* ``NO_WRITE_STALL`` lets the engine's write go in a cycle that a lookup takes,
  so the bank does the lookup's read and the write is dropped;
* ``LATE_MERGE`` builds the write word from the bank output in the write cycle,
  after a lookup may have reloaded it with another bucket.

``ENGINE_FIRST`` is not a fault. It lets the engine take the bank ahead of a
waiting lookup, and it passes.

Decisions for the specification
-------------------------------

The models pass only under the rules below, and the specification must state
each of them.

#. A move writes the displaced entry into its new slot before the slot it left
   is overwritten, and a chain runs from its free end backwards, so every
   present key has at least one copy at every cycle. During a move a key has
   two copies, and a lookup may hit both.
#. An insert or delete is answered only after its last bank write has been
   performed and its present flag has been written. An insert sets the flag
   after the new key is in the table, and a delete clears the slot first and
   the flag afterwards.
#. The order of a lookup against a command is fixed at two points of the
   lookup: its bank read and the end of its verify. A lookup whose bank read
   comes after the insert response and whose verify ends before the delete
   request finds the key. A lookup whose bank read comes after the delete
   response misses. Any other overlap may go either way, and the interface
   document states this window in cycles at the ports. Without this rule a
   lookup that read the bank before a delete and verifies after it misses
   although it started while the key was present.
#. The verify checks the present flag as well as the full key, so a lookup
   that registered a host index before a delete and verifies after the delete
   response misses.
#. A lookup registers the host index of every hit in its read cycle and never
   reads the banks again. A second read of the bank for a later candidate can
   find that slot already overwritten by a move, while the moved copy lies in
   a bucket that the registered mask does not hold.
#. The engine captures its read word in the cycle after the read, because the
   next lookup read reloads the bank output. The merge changes only the
   engine's own slot.
#. An engine access in a cycle that a lookup takes is held and retried in the
   next free cycle, and it is never dropped.
#. Lookup priority for the bank is a throughput rule, not a correctness rule.
   The model passes with the engine first as well, because the order of a
   lookup against a command is fixed by rule 3 and not by the arbitration.
#. The engine is the only writer of the banks outside the clear sweep and runs
   one command at a time, so it may plan a displacement path from reads made
   before its moves. Any free slot and any valid path are safe, so the search
   order can be chosen for area and speed alone.
#. Lookups retire in arrival order even when alias retries finish a later
   lookup first. In both models this holds by construction of the oldest-first
   retire, and the check guards the model against a faulty edit.

Tests from the counterexamples
------------------------------

Each broken variant gave a counterexample, and each becomes a directed test of
the testbench. The tests need keys that share buckets and tags under the fixed
H3 hash, which the test generator (``model/make_cases.py``) solves from the hash
constants. The table names the bench run and, in parentheses, the case of
``tests/cases/`` that carries each test.

.. list-table:: Directed tests
   :header-rows: 1
   :widths: 8 20 48 24

   * - id
     - counterexample
     - test
     - run (case)
   * - CE-1
     - forward moves
     - An insert that must move a present key, with requests for the moved key
       at line rate during the insert. Every request is answered.
     - test=table (moves, dr11), test=alias (long_path)
   * - CE-2
     - early response
     - On every slice, an insert and then a delete of an IPv4 and of an IPv6
       key, each followed by four requests for that key, 7 cycles apart. The
       first request starts at the pins in the first core cycle after
       ``reg_ack`` rises, which is about ten core cycles after the slice's
       response because of the register crossing. The requests after an insert
       are answered, and those after a delete are not.
     - test=table (insert_race)
   * - CE-3
     - delete during verify
     - A request whose verify overlaps the delete of its key. The testbench
       accepts a reply or a count in ``DROP_NO_MATCH``, never both.
     - test=table (delete_race)
   * - CE-4
     - bank read again
     - On every slice, a key X and its alias Y share a bank 1 bucket and the
       tag, with Y in slot 0 and X in slot 1. An insert moves two entries, the
       second being X, from bank 1 to bank 2, while bursts of four requests,
       every other burst led by a request for X, arrive at seven phases against
       the insert.
       X is answered every time, and ``ALIAS_RETRIES`` matches the model.
     - test=alias (move_race)
   * - CE-5
     - write lost to a lookup
     - Inserts under requests at line rate, then a query of every key and a
       read of ``TABLE_ENTRIES``. The insert is not yet started at every phase
       of a 7-cycle stream. The nine commands of moves run at unswept phases,
       and move_race shifts its request bursts through seven phases against
       one insert.
     - test=table (moves), test=alias (move_race)
   * - CE-6
     - late merge
     - An insert into slot 0 of a word whose slot 1 holds a live key, with a
       request for a key of another bucket of that bank in the cycle after the
       engine's read. Both keys are answered afterwards.
     - test=alias (move_race)
