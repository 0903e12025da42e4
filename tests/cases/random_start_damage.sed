# A damaged copy of the AHB slave for tools/sim_random_start.sh, which must fail from the all-ones start.
# file: rtl/rlm_ahb_slave.sv
# expect: FAIL: start 1,
# expect: BENCH FAIL: watchdog

# issued_q without its reset, so that a slave starting with it set never passes the first access to the bridge
/^    if (!hresetn) begin$/{
  n
  /^      issued_q <= 1'b0;$/d
}
