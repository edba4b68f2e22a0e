Protocol models
~~~~~~~~~~~~~~~

Two Murphi models in ``model/murphi`` check the window protocol and the slice
pipeline at the smallest size at which requests collide. ``make model`` runs
both with rumur, outside CI. It generates each verifier, compiles it with
``-O2 -mcx16``, runs it on four threads with a limit of 300 s, and fails on an
error or a time-out. Each model also has rule switches that put back a rule
in a broken form, and ``make model`` fails unless the model rejects every one
of them, so a model that has lost its teeth is noticed.

Both models shrink the data to symbols. A byte holds the name of its origin
(a fill byte by fill and position, or a byte of a request's data), so a byte
that lands in the wrong place, or an old copy of a line, shows up as a wrong
symbol. Bytes that the interface leaves unspecified hold ``UNKNOWN``, which
matches any value. Fields that are idle in a state are undefined, so that
states that differ only in dead values are counted once.

============ ========================================= ========== =========== ========
Model        Size                                      States     Run time    Result
============ ========================================= ========== =========== ========
window.m     2 threads, 3 lines of 2 bytes, 2 fills,   17.2 M     about 100 s no error
             3 requests, 2 write-back ports, queues
             of 2
pipeline.m   2 threads, 3 lines of 2 bytes, 3 banks,   8.5 M      about 85 s  no error
             3 requests, cycle by cycle
============ ========================================= ========== =========== ========

The run times are for four threads on the build machine. Each broken variant
is rejected in a few seconds.

Window protocol
^^^^^^^^^^^^^^^

``window.m`` follows the messages of one window. The packet buffer starts
fills and sends each fill's descriptor, its header lines in any order and then
its tail line, and the beats of different fills interleave. The slice applies
the drop rules of the interface to every beat. Thread 0 takes WRITE, INSERT,
DELETE, COMMIT and RELEASE requests. Thread 1 holds a filled window and
commits it, so that the two threads share the commit stream, the write-back
ports and the acknowledgement lanes.

INSERT and DELETE are carried out as line walks with the merge rules of the
edit merge and a residue register, ascending for INSERT and descending for
DELETE, and the result is compared with the interface's definition of the
edit. A COMMIT enters the commit queue. The stream reads the window's lines,
splices them with the shift ``s``, and hands them to a two-entry commit queue.
Each line waits in a write-back port until the packet buffer takes it, and its
acknowledgement comes back on its thread's lane. The slice sets the thread's
count of outstanding lines when the stream starts, lowers it on every
acknowledgement, and answers the COMMIT and empties the window when it
reaches zero.

The model checks the following.

* A line beat is written only into the window of the fill whose descriptor
  was taken, and a tail line makes a window READY only when its header lines
  are in.
* Every line walk gives the edit that the interface defines.
* Every byte that the packet buffer takes is a header or tail byte at its
  address ``x + D``, no byte is written twice, and every header and tail byte
  has been written when the COMMIT is answered.
* No line of a window is in the commit queue, a write-back port or the
  acknowledgement lanes while the window is EMPTY or FILLING, so a line is
  never written back after the window has been filled again.
* An acknowledgement for a thread without outstanding lines is an error, and
  so is a commit that starts while lines of an earlier one are outstanding.
* No state is stuck while something is in flight.

It leaves out READ and STATUS, which change nothing in the window (the
pipeline model checks READ data), requests that break a rule and get
NOT_READY or BAD_ARG, malformed descriptors and kind 3 beats, resets, and
edits of the second thread. It stops after two fills. With three fills it
explores 36.5 million states in about 190 s, which is too close to the
limit. Acknowledgements
are taken one at a time, whereas the slice takes up to four in a cycle.

Slice pipeline
^^^^^^^^^^^^^^

``pipeline.m`` steps the slice one clock edge at a time, with the request
slot in S1, the S2 and S3 slots, the merge register in S4, a one-line write
buffer in every bank, the in-flight table, the forward registers, the residue
register and the commit stream. At every edge the thread side offers one
request or none, so every spacing between requests is tried. Window line
``l`` is held in bank ``l``, and three banks is the smallest number at which
a rotation of different banks comes back to a bank three slots later, which
is where a write-back meets a read (R1 of the design review). A sequential
model applies every request in the order of acceptance.

The model checks that every READ returns what the sequential model gives,
that every commit line read finds the window as the sequential model has it,
and that the banks hold the sequential result whenever the pipeline is empty.
It checks that a request waits for an urgent buffer drain only when that bank
was read at two consecutive edges in the last four, which is the condition
under which the slice may deassert ready for a write, and that no request and
no commit waits more than five cycles in a row.

It leaves out fill lines as a bank source, the request and response queues
with ``req_ready`` and the response credits, requests that fail their checks,
COMMIT of thread 0, two lines of one thread in one bank (line ``l`` and
``l + 4`` in the design), and READ data of more than one line width. It
stops after three requests, which covers every trace below.

Decisions
^^^^^^^^^

Writing the models needed the rules below. Each is checked by the models and
belongs in the specification.

#. After an INSERT or DELETE, every window byte past the new last tail byte
   is unspecified, including bytes that a WRITE put there. A walk runs only
   to the line of the last tail byte, so the interface's wording, in which
   every byte from the offset onwards moves, cannot hold.
#. The packet buffer starts a fill for a thread only after it has sent every
   beat of the thread's previous fill. The beats carry no fill number, so the
   slice cannot tell two overlapping fills of one thread apart.
#. The slice runs one commit stream at a time. The thread's count of
   outstanding lines is set when the stream starts and falls by one for
   every acknowledgement on the thread's lane. The COMMIT is answered, and the
   window becomes EMPTY, when the count reaches zero.
#. A line of the in-flight table is taken from the youngest entry that holds
   it: the merge register at S4 if the entry is the S2 slot, otherwise a
   forward register that is loaded at the edge into S3, from the merge
   register (S3 slot) or from the bank's write buffer (S4 slot or buffer).
#. A bank's write buffer is written at the first edge at which the bank is
   not read. It must be written at an edge at which it is full and the merge
   register holds a line for the same bank, and no read of that bank, from a
   request or the commit stream, is then allowed.
#. The commit stream is always older than the request in S1, so it wins a
   bank. It starts reading when no line of its thread is in S2, S3, S4 or a
   write buffer, so its reads are never forwarded.
#. An aligned READ reads one bank, and an unaligned READ reads two.
#. An unaligned WRITE takes a slot for its first line even when no set mask
   bit lies in it.
#. The residue register is loaded with the old line, after forwarding, of
   every edit slot, and holds its value over empty cycles.

Findings
^^^^^^^^

Each finding is given as a trace that a directed bench case can reproduce.
Edges count from the edge ``E`` at which the first request of the trace is
accepted, and "idle" means no request, or one of another thread that reads
none of the banks named.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Finding
     - Trace
     - Outcome and fix
   * - Write-back of bytes past the tail (decision 1)
     - Fill with tail start 100. WRITE byte 128. DELETE 1 byte at offset 0.
       READ at offset 96.
     - The interface says byte 127 is the byte written at 128, and the walk
       leaves the residue's old value there. The interface text changes, and
       the bench must not compare bytes past the last tail byte after an edit.
   * - Overlapping fills of one thread (decision 2)
     - Fill A of thread 5 with tail start 0 on port 0. Fill B of thread 5 with
       tail start 0 on port 1. A's descriptor is taken, B's descriptor is
       dropped, and B's tail line arrives before A's.
     - B's line goes into A's window, which becomes READY with B's bytes. The
       interface says that B's lines are dropped, which holds only while the
       window is not FILLING. A RELEASE during a fill, followed by a new fill
       on another port, has the same cause.
   * - Forward source chosen in the S4 cycle
     - Edge ``E``: WRITE thread 5, offset 0, full mask. ``E + 1``, ``E + 2``:
       idle. ``E + 3``: READ thread 5, offset 0. ``E + 4``: idle.
     - The WRITE's line enters bank 0's buffer at the edge of the READ's bank
       access, and the buffer drains at the next edge, before S4 looks for it.
       The READ returns the old line. Decision 4 fixes it.
   * - R1, writes not posted
     - ``E``: WRITE line 0. ``E + 1``, ``E + 2``: requests on banks 1 and 2.
       ``E + 3``: READ line 0.
     - The READ waits one cycle for the write. Posted writes with decision 5
       remove the wait.
   * - R2, walk without the slot hold
     - ``E``: INSERT thread 5 of 2 bytes at offset 1, over lines 0 to 2.
       ``E + 1``: READ thread 5 at offset 4 (line 2).
     - The READ passes the walk and returns the old layout. The slot hold
       removes it.
   * - Delete walk in ascending order
     - DELETE of 1 byte at offset 2 in a window whose last tail byte is 3.
     - Line ``L`` can be written only after old line ``L + 1`` has been read,
       so the walk's last line has no slot and keeps its old bytes. The
       descending walk passes.
