// Pool command codes

package gmd_pool_pkg;

  typedef enum logic [1:0] {
    POOL_INSERT      = 2'd0,
    POOL_PEEK        = 2'd1,
    POOL_RELEASE_RUN = 2'd2,
    POOL_LOOKUP      = 2'd3
  } pool_op_t;

  typedef enum logic [1:0] {
    POOL_OK        = 2'd0,
    POOL_DUPLICATE = 2'd1,
    POOL_FULL      = 2'd2
  } pool_status_t;

endpackage
