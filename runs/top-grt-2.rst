top-grt-2
=========

Global routing of `top-cts-3 <top-cts-3.rst>`_ with the flow's settings
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15, TopMetal1 0.15) ran its
overflow removal for over 20 minutes and was stopped. A probe on the same
database with five rounds and congestion allowed ended in 171 s with one
overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          119828         49424           41.25%             0 /  0 /  0
   Metal3          211760         81089           38.29%             0 /  0 /  0
   Metal4          296056        111770           37.75%             0 /  1 /  1
   Metal5          358382         33576            9.37%             0 /  0 /  0
   TopMetal1        49348         11950           24.22%             0 /  0 /  0

   violation type: Vertical congestion
   comment: capacity:19 usage:20 overflow:1
   bbox = (1612.8000, 2152.8000) - (1620.0000, 2160.0000)

The one gcell lies in the spine beside the north pair station, among its
FIFO and sample-gate enables. With the wider spine the layers are no more
than 41% used; at top-grt-1 the same router could not finish at all. Metal4
now keeps 90% of its tracks at the top.
