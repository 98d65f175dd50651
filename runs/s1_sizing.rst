S1: sizing the update file
==========================

The first synthesis of the whole RTL (placement run P1, ``UPDATE_ENTRIES`` =
24) came out at twice the planned 33,000 cells. From ``synth_stat.txt`` of P1
and P5:

================================ ================ ================
item                             P1, 24 entries   P5, 16 entries
================================ ================ ================
logic cells (buffers removed)    64,010           59,317
of which flops                   8,120            7,634
update file cells                18,338           12,812
logic area (um2)                 896,189          837,971
================================ ================ ================

The rest of the logic does not depend on the parameter. The two lanes take
about 11,800 cells each, mostly the six exact 14 x 28-bit range products, and
the eight banks about 13,000 with their queues and forward registers. Since
the requirements accept 16 to 32 entries, 16 comes nearest the planned size.
P5 also carried other RTL changes of the time (the update file's restructured
merge and drain select), so the difference between the two columns is not the
parameter's alone.

The throughput estimate of the reference model (``model/throughput.py``, run
again at 16, 24 and 32 entries on the committed workload) gives:

.. code-block:: text

   entries  rate   stall  ready_low  credit_blocked  ports_full
        16  1.993   0.1%       0.1%            0.1%        0.0%
        24  1.994   0.0%       0.0%            0.1%        0.1%
        32  1.994   0.0%       0.0%            0.1%        0.1%

The estimate uses the plan's room flag and a five-place queue. The RTL's flag
is looser (DR-18) and its queue has six places behind a return register, so
the estimate is on the safe side there. The testbench's workload run measures
``FIGURE sustained_rate 1.9917`` on the RTL at 16 entries (commit 376a1bc),
above the required 1.6.

A readout order that puts consecutive detections in one bank is harder. With
the columns along the track the estimate fell to 1.47 at 16 entries under the
plan's room flag and rose to 1.96 with the looser one. That variant is not a
committed workload, so the figure is only an indication.
