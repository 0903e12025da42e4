# A damaged copy of the release unit for tools/sim_four_state.sh, which must report the unknown stream valid.
# file: rtl/rlm_release.sv
# expect: control output unknown: valid x

# link_up without its reset, so that the read strobes and dpd_valid stay unknown until the first release
/^      link_up <= 1'b0;$/d
