Top scan-out net name
=====================

Chain 68 is the ring-clock chain. It runs through the ring chains of tiles 0 to 7 and then
through the top's 119 ring flops to ``scan_out[68]``. Before stitching, the port sits on the net
that leaves tile 7's ring chain. The top's scan stage takes the port off that net, threads the
top's ring flops from it and connects the last flop to the port.

The net that the port left kept the port's name. In the written netlist a net called
``scan_out[68]`` was then driven by tile 7's ring scan output while the port was driven by the
last ring flop, which reads as two drivers on one port. The first sign-off run of the top
(``top_try1``) failed its structure check on it::

    FAIL  structure    3 of 6 items passed, 46 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[68]

The chain itself was correct, and the scan shift check of that time traced chain 68 at 839
flops. We did not list the driver as allowed. In 05d6f71 the scan stage renames the net to
``ring_chain_from_tiles`` once the port has left it, and the next run (``top_try2``) passed
every structure item.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Structure item
     - ``top_try1``
     - ``top_try2``
   * - Nets with fighting drivers
     - 1 (``scan_out[68]``)
     - 0
   * - Constant outputs not listed
     - 12
     - 0, the 12 listed with their reason
   * - Unread inputs not listed
     - 24
     - 0, the 24 listed with their reason
   * - Items passed
     - 3 of 6
     - 7 of 7

The constant outputs and unread inputs are the cluster bits of the core number, which each port
replaces with its own cluster number, and 5dc2f4d lists them with that reason. The scan shift
check and the targets check have not been run on the top since the rename.
