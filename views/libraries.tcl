# Standard cells of the three Vt flavors and the register file at one corner,
# as the platform lists them. The sequential libraries are run-time copies
# from views/views.mk.
proc corner_libraries { corner } {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::env(VIEWS_SEQUENTIAL)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }

  # The register file has only a typical view, which serves every corner.
  lappend files $folder/fakeregfile_32x46.lib
  return $files
}
