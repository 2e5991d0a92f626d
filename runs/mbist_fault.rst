MBIST with corrupted SRAM words
===============================

Every SRAM wrapper compares the March's read data with its pattern and keeps
a fail bit, which reaches MBIST_STATUS through a synchroniser in the TAP. The
top-level testbench runs MBIST on good SRAMs only, so a fault in a wrapper's
BIST access, in its compare or in the path of its fail bit passes every bench
run. Sign-off's mutant check left four survivors on the frozen RTL, and three
of them turned out to be of that kind.

The MBIST fault testbench (``tb/mbist_fault_tb.sv``) drives MBIST through the
TAP, as the netlist MBIST testbench does, but on the RTL with the project's
SRAM models. Each of its runs resets the core and the TAP, starts March C-,
and inverts one bit of one word in one macro model's array by a hierarchical
reference from the testbench. The bit is inverted halfway between the access
that writes the word in one element and the access that reads it in the
next. That cycle is counted from the fall of ``host_cmd_ready`` at the start,
at one access a cycle as the microarchitecture states under Test controller,
so the testbench reads no signal inside the design. The RTL and the
macro models are unchanged.

The runs take every macro in turn, 22 in all, so each kind (256x64, 256x128
and 64x256) is covered several times, and each of the five reading elements
is used. Each run must end with MBIST_STATUS showing ``done``, ``fail`` and
exactly the fail bit of the corrupted macro. Two control runs must show
``done`` alone: a March on good SRAMs after reset, and a March started after
the last failing one without a reset between, which checks that a start
clears the fail bits.

Results
-------

``make mbist-fault`` at commit ``6d7a356``, whose RTL is the one frozen at
commit ``8e678e3``, with two simulator threads:

.. code-block:: text

  mbist_fault_tb: good SRAMs: MBIST_STATUS 0000002 after 2 polls, 5.52 us
  mbist_fault_tb: fail bit 15: word 200 bit 40 inverted 912 cycles into the March, after its write at 657 and before element 2 reads it at 1168
  mbist_fault_tb: index bank 1 way 3, 256x64: MBIST_STATUS 0008006 after 2 polls, 5.52 us
  mbist_fault_tb: fail bit 17: word 20 bit 128 inverted 2006 cycles into the March, after its write at 1751 and before element 4 reads it at 2262
  mbist_fault_tb: read assembly 1, 64x256: MBIST_STATUS 0020006 after 2 polls, 5.52 us
  mbist_fault_tb: fail bit 24: word 66 bit 66 inverted 227 cycles into the March, after its write at 66 and before element 1 reads it at 388
  mbist_fault_tb: gather 6, 256x128: MBIST_STATUS 1000006 after 2 polls, 5.52 us
  mbist_fault_tb: good SRAMs after a failed March: MBIST_STATUS 0000002 after 2 polls, 5.52 us
  mbist-fault: 1 s, log in build/mbist-fault/mbist-fault.log
  mbist-fault: PASS

All 22 runs showed their own fail bit and no other. The first version of the
testbench failed its first control run with IDCODE ``00000000``, because
``trst_n`` started low and the TAP saw no falling edge. It now starts high, so
the first reset is an edge.

Mutant survivors
----------------

``signoff run signoff/wcj_top.toml --only mutants -j 3`` ran on a clean export
of commit ``d05be5f`` (frozen RTL, testbench of ``8681d26``) in 468 s and
caught 46 of 50 mutants. To run the fault testbench on exactly those mutants,
it was built against the check's own mutated netlist, which is flat and picks
its mutant by the plusarg ``+signoff_mutant=N``. A copy of the testbench
outside the repository had its macro paths changed to the netlist's escaped
names, and nothing else. Since the testbench times the corruption from the
ports, no controller signal was needed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Bench runs
     - ``mbist-fault``
     - First failing line
   * - none
     -
     - pass
     - PASS
     -
   * - 4
     - ``u_bank1.u_way3.bist_q[12]`` (``req``) stuck at 0
     - survived
     - FAIL
     - ``index bank 1 way 3, 256x64: MBIST_STATUS 0000002, not 0008006``
   * - 23
     - synchroniser of MBIST_STATUS bit 11 stuck at 0
     - survived
     - FAIL
     - ``index bank 0 way 3, 256x64: MBIST_STATUS 0000006, not 0000806``
   * - 99
     - MARCH arm of ``req_q`` in ``wcj_mbist`` never taken
     - survived
     - FAIL, 22 errors
     - ``staging 0, 256x128: MBIST_STATUS 0000002, not 0000016``
   * - 94
     - ``!offer_valid_q`` stuck at 0 in the age scanner
     - survived
     - PASS
     -

Mutant 99 had been read as a change to a BIST request that the wrappers
ignore. With it, every control run still passes, and none of the 22
corrupted words is reported, so the March makes no SRAM access at all. It
shows only with a failing SRAM, like mutants 4 and 23. Mutant 94 changes only
the timing of offers, and the design review table gives the reason why no
port test can tell it from the design.

Not checked
-----------

Sign-off does not run this testbench, so its mutant check still counts 46 of
50. An extra bench of the sign-off configuration may not reach inside the
design, and this one must, to corrupt a word. The testbench was not run on a
netlist (the netlist MBIST simulation forces stuck read bits instead) and was
not built in Verilator. The simulator warns at each hierarchical write that
the array has a second writer beside the model's own process. That is
expected, and the fail bits show that every write took effect.
