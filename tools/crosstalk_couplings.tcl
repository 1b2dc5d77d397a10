# COUPLINGS OF A NET
# The nets that the read SPEF couples to the given one, with their capacitance, as the
# layout program lists them. The crosstalk check names the largest aggressors from it.
proc net_couplings {net} {
    with_output_to_variable text {report_net_couplings -digits 4 $net}
    return $text
}
