# Items of a net's wire in the order of its encoding, one list each. A junction names an earlier item by its place
# in the encoding.
proc wire_items {net} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $::odb::dbWireDecoder_PATH {
        lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend items [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend items [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend items [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend items [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend items [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_VIA {
        lappend items [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend items [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend items [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend items [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        error "metal fix: [$net getName] has a non-default rule, which the copy does not carry"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $items
}
