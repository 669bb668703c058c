Run 05: first routing, clean after detailed routing, lost at fill
=================================================================

``flow/route.tcl`` on the run 04 database (commit ``0fc4a33`` scripts,
8 threads). The run ended with an error after detailed routing had
finished with no violation, and wrote no routed database: this record
keeps what it measured and why it stopped.

Global routing, with layer adjustments of 0.50 on M2, 0.40 on M3, 0.25 on
M4 and 0.10 on M5 to M7, needed two extra iterations and then left no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              512869        236812           46.17%             0 /  0 /  0
   M3              819020        335733           40.99%             0 /  0 /  0
   M4              822115        203306           24.73%             0 /  0 /  0
   M5              931135        104652           11.24%             0 /  0 /  0
   M6              719706         75538           10.50%             0 /  0 /  0
   M7              727512         11324            1.56%             0 /  0 /  0
   Total          4532357        967365           21.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 744064 um

Slack on global-route parasitics (ps), before and after the stage's repair:

=========  =================  =================
Scene      Before repair      After repair
=========  =================  =================
func SS    setup -30.9 (TNS   setup +0.1,
           -3,565.6), hold    hold +9.9
           -1.5
func FF    setup +242.0,      setup +246.0,
           hold +3.8          hold +10.0
shift SS   setup +1,612.8,    setup +1,611.6,
           hold -1.5          hold +9.9
shift FF   setup +1,791.8,    setup +1,791.0,
           hold -4.6          hold +10.0
=========  =================  =================

With no overflow and timing met, detailed routing started. Its violation
count and time for each pass:

.. code-block:: text

   pass      0       1      2      3     4     5     6     7    last
   markers   29368   6473   5055   429   115   22    15    15   0
   minutes   27.8    48.5   25.9   15.6  7.4   4.9   6.2   6.1  23.7

Detailed routing took 2 h 46 min on 8 threads (19 h of processor time) at
39.5 GB peak, and antenna checking then found nothing:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [ERROR DPL-0050] No fillers found for LVTN.
   Error: route.tcl, 94 DPL-0050

Diagnosis: the fill step listed only the RVT filler cells. A filler takes
the implant of its gap's neighbours, and the first gap between LVT cells
had none. The database was to be written after fill, so the routed result
was lost with the error.

What changed after it:

* Detailed routing now writes ``5_2_detail_route.odb`` before anything
  else runs, and fill is a stage of its own (``flow/fill.tcl``), so that a
  fill failure costs minutes.
* Fill and the ECO's refill list the fillers of all three flavours. On the
  global-route database the new fill stage placed 440,909 fillers without
  an error.
* The first two passes of detailed routing hold most of its time, with M2
  and M3 at 46% and 41% of their global capacity. Moving more of the long
  nets to M4 to M7, which are at 25% and below, is the next change to judge
  at global route.
