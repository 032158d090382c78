// Clip probes of the four-lane derivative ullapool_4lane.
`ULLAPOOL_CLIP_LANE(ullapool_4lane, 0)
`ULLAPOOL_CLIP_LANE(ullapool_4lane, 1)
`ULLAPOOL_CLIP_LANE(ullapool_4lane, 2)
`ULLAPOOL_CLIP_LANE(ullapool_4lane, 3)
