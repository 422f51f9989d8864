Top sample window
=================

The hold patch still had 35 endpoints to mend in clean build 3, 30 of them
sample data inputs. This run measures, on clean build 3's own databases
(commit 79ed584), how the route stage's global-route estimate and the
extracted route differ at the 129 sample capture registers (128 data bits
and valid), and splits the difference into its parts. ``make
top-sample-window`` (scripts/sample_window.tcl, one session for each view,
and scripts/sample_window.py) wrote the table below from groute.odb with the
route stage's scaled estimate and from route.odb with route.spef. The
comparison script stops when a table does not hold the 129 registers; it
was seen to fail on a table cut to 99 rows.

.. list-table:: extraction less estimate, ps (min / mean / max over 129)
   :header-rows: 1

   * - quantity
     - estimate (groute.odb)
     - extracted (route.odb)
     - extracted less estimate
   * - hold at FF
     - +1.4 / +11.7 / +21.3
     - -9.3 / +4.6 / +16.6
     - -14.2 / -7.1 / -1.1
   * - setup at SS
     - -4.1 / +12.7 / +32.2
     - -3.6 / +22.6 / +46.5
     - -2.0 / +9.9 / +24.5
   * - capture clock at FF
     - 284.8 / 293.9 / 302.5
     - 274.3 / 284.4 / 291.2
     - -13.5 / -9.5 / -5.7
   * - port reference clock at FF
     - 272.4
     - 259.5
     - -12.9
   * - data path at FF
     - 55.7 / 67.5 / 74.9
     - 51.3 / 63.2 / 74.1
     - -10.6 / -4.2 / +0.3
   * - data path at SS
     - 133.6 / 161.7 / 179.1
     - 125.2 / 154.1 / 179.5
     - -23.5 / -7.6 / +5.0
   * - hold under 4 ps / under 0 ps
     - 4 / 0
     - 74 / 25
     -

Hold at these inputs read 7.1 ps worse after extraction on average, and up
to 14.2 ps: the port reference register's clock arrived 12.9 ps earlier at
FF than estimated, the capture registers' clocks only 9.5 ps earlier, and
the input wires were 4.2 ps faster. Setup read 9.9 ps better. On the
estimate, setup and hold stood so close that the route stage's hold repair
stopped on RSZ-0064 at these inputs. Their hold paths already carried a
port buffer and one to four hold buffers (70 ps at FF for sample_data[5]),
all in RVT, the slowest flavor, because the capture registers hang on a
clock leaf 51 ps after the port reference at FF. The ECO's flavor swaps,
which need no router, can only speed up an RVT buffer, so every hold miss
that extraction showed at these inputs went to the patch.

Trial, from clean build 3's cts.odb at 3 threads, with the route stage of
commit 88b678a and these lines after its hold repair (the trial's script
only; they are not in the flow)::

   proc sample_input_buffers {} {
     set buffers {}
     foreach inst [[ord::get_db_block] getInsts] {
       if {![is_register $inst] || ![regexp {^u_sample_edge/(data_in|valid_in)} [$inst getName]]} {
         continue
       }
       set iterm [$inst findITerm D]
       while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
         set driver ""
         foreach other [[$iterm getNet] getITerms] {
           if {[$other isOutputSignal]} {
             set driver [$other getInst]
           }
         }
         if {$driver eq "" || ![is_buffer $driver]} {
           break
         }
         lappend buffers $driver
         set iterm [$driver findITerm A]
       }
     }
     return [lsort -unique $buffers]
   }
   foreach inst [sample_input_buffers] {
     set cell [twin_cell $inst L]
     if {[lindex [flavor_of [[$inst getMaster] getName]] 1] eq "R" && $cell ne ""} {
       replace $inst $cell
     }
   }
   repair_timing -hold -hold_margin 8

(with top_flavor.tcl sourced). The buffers on the sample inputs' hold paths
went to LVT (486 buffers) and the repair, run again, added 72. On the
global-route estimate:

.. list-table:: estimate, ps (min / mean / max over 129)
   :header-rows: 1

   * - quantity
     - clean build 3
     - trial
   * - hold at FF
     - +1.4 / +11.7 / +21.3
     - +2.1 / +16.0 / +27.5
   * - setup at SS
     - -4.1 / +12.7 / +32.2
     - -13.9 / +12.5 / +38.1
   * - LVT / RVT buffers on a hold path, mean
     - 1.0 / 3.8
     - 4.8 / 1.0
   * - hold under 4 ps / setup under 0 ps
     - 4 / 8
     - 1 / 3

LVT buffers slow down less from FF to SS than RVT ones, so for the same
setup at SS the paths carry 4.4 ps more hold at FF, and each of their about
five LVT buffers can go to RVT in the ECO, some 3 to 4 ps of hold at FF
each, where extraction reads hold short and setup has room. One register
(data_in[31]) lost 41.7 ps of setup, down to -13.9 ps on the estimate: the
second repair put two RVT buffers on its path (36 ps each at SS), as the
first repair had overshot data_in[29] and data_in[30] in clean build 3
(setup -0.2 and -4.1 ps on the estimate).

The trial went on through detailed route, fill and extraction (its route
stage at 3 threads), and the ECO stage of 88b678a then ran on it; the
patch stage of 88b678a was started on the ECO's database only to count its
endpoints, and stopped then.

.. list-table:: sample capture registers after extraction (route.odb), ps
   :header-rows: 1

   * - quantity
     - clean build 3
     - trial
   * - hold at FF, min / mean / max
     - -9.3 / +4.6 / +16.6
     - -10.1 / +8.5 / +23.3
   * - setup at SS, min / mean / max
     - -3.6 / +22.6 / +46.5
     - -11.6 / +22.6 / +46.9
   * - extracted less estimate, hold at FF, mean (min)
     - -7.1 (-14.2)
     - -7.6 (-13.7)
   * - hold under 4 ps / under 0 ps
     - 74 / 25
     - 31 / 12

.. list-table:: whole top
   :header-rows: 1

   * - quantity
     - clean build 3
     - trial
   * - detailed route, violations left
     - 0 (51 passes)
     - 1
   * - route report, hold at FF (endpoints under 0)
     - -12.7 ps (70)
     - -14.7 ps (35)
   * - ECO, after: setup at SS / hold at FF
     - +12.1 / -6.4 ps
     - +6.9 / -7.2 ps
   * - ECO hold swaps
     - 115
     - 120
   * - the patch's own view: setup at SS / hold at FF
     - +2.0 / -5.9 ps
     - +8.7 / -6.4 ps
   * - endpoints under the patch's 4 ps of hold at FF
     - 35
     - 7

The shift from estimate to extraction came out the same as in clean build
3 (7.6 ps against 7.1 on average), so it is a property of the estimate, not
of one routing. The trial halved the sample inputs under 0 ps after
extraction and left the patch 7 endpoints instead of 35, at the same mean
setup. It does not yet meet the aim: the patch still has work, the ECO's
third hold round found 33 cells on paths under 4 ps and could swap none,
the detailed route stopped with one violation left, and data_in[31] kept
-11.6 ps of setup after extraction. The change stays out of the flow until
a build shows it through sign-off.
