Bench build and CI time after release 2.4
=========================================

CI grew from 96 minutes in ci16 to 147 minutes in ci17, which stopped at a
failure, against a limit of 180, and each new bench case or spoilt copy adds
to it. Most of it went into Verilator builds of the system bench. CI builds
it 19 times through ``tb/run.sh``, once for ``bench_more``, once each for
the clock gate check and its spoilt model, once for each spoilt input of the
profile path and the weight order, and once for each of the twelve spoilt
copies of the RTL. The layout of both levels takes minutes. Every figure
here was taken on this machine while other builds and simulations ran beside
ours, at a load of 8 to 20 on 15 cores.

Bench build
-----------

``tb/run.sh --build DIR workload`` from an empty folder, on the sources of
49ec440, took 1,604 s, with a peak of 3.9 GB. Nearly all of it went into one
file. Verilator turns the bench's main ``initial`` block, with its tasks
inlined, into a single coroutine of 174,712 lines in a file of 12 MB, and
the compiler spent its time there in ``update_ssa``. That file alone took:

.. list-table::
   :header-rows: 1

   * - Optimization
     - Compile time
     - Peak memory
   * - ``-Os`` (Verilator's default)
     - over 20 minutes, inside the 1,604 s build
     - 3.9 GB
   * - ``-O1``
     - 1,565 s
     - 3.7 GB
   * - ``-Og``
     - stopped after 3.7 minutes in the same pass
     - not measured
   * - ``-O0``
     - 72 s
     - 2.2 GB

Verilator's own splitting does not help. ``--output-split-cfuncs 5000``
left the coroutine whole, and ``-fno-inline-funcs`` is refused, because the
bench's functions reach module variables. The other files were already
split, but the old command compiled most of them in four groups, two at a time.

``tb/run.sh`` now verilates without ``--build``, with every generated file
compiled on its own (``-j 4 --output-groups 0``), and runs Verilator's
makefile itself with four jobs. Any file over 4 MB is compiled at ``-O0``
without the precompiled header, and the rest at ``-Os`` as before. The
generated C++ was byte-identical to that of the old command. The same
command then took 93 s for the build and the ``workload`` run, with a peak
of 2.2 GB.

A first build at ``-O0`` ran the bench's runs about a third slower
(``link`` 52.7 s against 39.0 s), because the linker kept the unoptimized
copies of the queue functions that the design's own code calls too. With
the optimized objects handed to the linker ahead of the archive, the cost
went back to about 3%:

.. list-table::
   :header-rows: 1

   * - Build
     - ``silence`` (instructions)
     - ``workload`` (instructions)
     - 31 runs (s)
   * - ``-Os`` throughout, the old command
     - 8.804 billion
     - 27.813 billion
     - 306.8
   * - ``-O0`` for the program file, archive order
     - 11.376 billion
     - not measured
     - not measured
   * - ``-O0`` for the program file, optimized objects first
     - 9.097 billion
     - 28.722 billion
     - 316.4

The 31 runs are the 29 of ``bench_more``'s list with ``falseahead`` and
``falsestart``, each by ``tb/run.sh`` with its default seed. Each printed
the same lines on both builds but for the simulator's wall-time lines. On
49ec440 five of them fail on both builds with the same line and cycle
(``stale4``, ``lockstep``, ``stale``, ``falseahead`` and ``falsestart``;
the last three by the probe's ``branches stream out of step``), so that
commit's lockstep does not pass ``bench_more`` as it stands.

CI schedule
-----------

With builds of a minute or two, the simulations no longer need three groups
of their own. ``make ci`` now starts four groups: the sign-off's bench,
coverage and mutants of each level, every simulation that needs no layout
in one pool of ``CI_SIM_JOBS`` lanes (three), and the layout followed by
the checks on it and then the survivor proofs. The branch's bench group
took 5,088 s at four threads in CI check ci15, against the top's 2,922 s at
eight, so it now gets eight, as in ``make signoff``. The dry run of ``make
-n ci`` gives the same commands before and after, but for those thread
counts.

``make ci-sim CI_SIM_JOBS=2`` on the sources of 3c9b788 with the new
``tb/run.sh`` and Makefile, two lanes to keep to two of our builds at a
time, passed in 1,540 s (26 minutes). ``bench_more`` and
``bench_gate_check`` passed their 29 runs each, every spoilt copy and
spoilt input was caught with its line, and ``stale`` passed on the
membership copy as its listed miss. A
spoilt copy's first run, with its build, took 95 to 116 s, where ci16 took
up to 1,757 s.

We expect CI now to last as long as its slowest sign-off bench group. The
simulations should end in about 20 minutes at three lanes, and the layout,
its checks and the proofs in about 35 (the layout and its checks took 16
minutes in the record of release 2.0's CI time, the proofs about 12 in the
survivor proofs' record). The sign-off builds its own bench with ``verilator
--binary``, as its help says, so it meets the same slow file, which we leave
alone, and its mutants share the threads. At ci15's rates, grown with the
bench runs' time since (100 s and 139 s against 79 s and 106 s), the
branch's group would take some 107 minutes at four threads. At eight
threads, with the machine no longer holding six slow compiles for two hours,
we put it at 60 to 80 minutes, and CI with it.

Not run
-------

- No whole ``.ci/run`` ran with these changes. The sign-off's groups were
  not run here, so their time at eight threads is an estimate from ci15.
- The sign-off builds its own bench with its own command, which is
  unchanged, so its build time is as before.
- The memory of two sign-off bench groups at eight threads side by side was
  not measured.
