# Full-length testbench runs

The four long cases of the top-level testbench ran once in Verilator on the RTL
of commit c597936 with the SDRAM unit's work then in progress, which differs from
the next commit, 4a66a11, in rtl/mem/sort_port.v and rtl/mem/upload_dma.v:

    make tb-long

Each case builds its own tile and scan through the RGMII PHY model and the
SDRAM checker, and every result record is compared with the bit-exact model.

| Case | Finding covered | Checks | Figure |
|---|---|---|---|
| long_full_tile | DR-1, DR-5 | 630,884 passed, 0 failed | 16,384-point tile built and every neighbor index correct; build 22.2 ms after BUILD |
| long_batch_k1 | 5 ms batch | 165,511 passed, 0 failed | last of 32,768 k = 1 results 2.91 ms after BATCH, 11.24 million queries a second |
| long_batch_upload | DR-4 | 165,511 passed, 0 failed | the same batch with a line-rate tile upload alongside: 2.91 ms |
| long_k8_rate | DR-10 | 630,885 passed, 0 failed | 32,768 k = 8 queries at the port in 14.34 ms, 2.285 million a second |

    TIME long_batch_k1 label 1 batch 1: last result 2914.5 us after the mark, 32768 records, 11.243 million a second
    TIME long_k8_rate label 8 batch 1: last result 14338.5 us after the mark, 32768 records, 2.285 million a second
    sdram_check tb_top.sdram.report: ACTIVE 17173 READ 780160 WRITE 1025920 PRECHARGE 17174 REFRESH 4621 LOAD MODE 1 errors 0

The k = 8 rate is the link's: 28 records a frame at line rate give 2.29 million a
second, and the lanes could go faster. The batch with the upload alongside took the
same time as the batch alone, because at 6 bytes a query the scan reads never
wait for the upload's writes in this run. No SDRAM timing error was reported.

Not covered by these runs: the build while a batch runs (the long cases build
before their batch), and a tile made of worst-case 320-point leaves, which the
specification derives at 9.0 million queries a second at k = 1.
