# ============================================================================
# channel_block.lef : outline of a partition for the channel case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.0 BY 40.0 ;
END lpm_partition

END LIBRARY
