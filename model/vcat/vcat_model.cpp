// C entry points for the testbench
#include <cstdio>
#include <memory>
#include <vector>

#include "model.h"
#include "vcat_model.h"

namespace {

std::vector<std::unique_ptr<vcat::Model>> models;

vcat::Model *get(int h)
{
    if (h < 0 || h >= int(models.size()) || !models[size_t(h)]) {
        fprintf(stderr, "vcat model: bad handle %d\n", h);
        return nullptr;
    }
    return models[size_t(h)].get();
}

}  // namespace

extern "C" {

int vm_open(const char *scenario_path)
{
    std::unique_ptr<vcat::Model> model(new vcat::Model);
    if (!scenario_path || !model->open(scenario_path))
        return -1;
    models.push_back(std::move(model));
    return int(models.size()) - 1;
}

int vm_frame_columns(int h)
{
    vcat::Model *model = get(h);
    return model ? model->frame_columns : 0;
}

int64_t vm_half_period_fs(int h, int clock_id)
{
    vcat::Model *model = get(h);
    return model ? model->half_period(clock_id) : 0;
}

int vm_clock_running(int h, int clock_id, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return model ? model->clock_running(clock_id, now_fs) : 0;
}

int vm_reset_n(int h, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return model && now_fs >= model->scenario.reset_fs ? 1 : 0;
}

int vm_member_bits(int h, int side, int64_t now_fs)
{
    vcat::Model *model = get(h);
    if (!model || side < 0 || side > 1)
        return 0;
    return model->member_bits(side, now_fs);
}

int vm_host_request(int h, int64_t now_fs, uint8_t req[8])
{
    vcat::Model *model = get(h);
    return model ? model->host_request(now_fs, req) : 0;
}

void vm_host_response(int h, int64_t now_fs, const uint8_t resp[8])
{
    if (vcat::Model *model = get(h))
        model->host_response(now_fs, resp);
}

void vm_host_burst(int h, int64_t now_fs, int64_t header_fs, const uint8_t *resp, int64_t bytes)
{
    if (vcat::Model *model = get(h))
        model->host_burst(now_fs, header_fs, resp, bytes);
}

void vm_trace_ring(int h, int64_t words)
{
    if (vcat::Model *model = get(h))
        model->trace_ring_words = words;
}

void vm_reverse_word(int h, int side, uint64_t word, int64_t now_fs)
{
    if (vcat::Model *model = get(h))
        model->reverse(side, word, now_fs);
}

void vm_client_column(int h, int client, int kind, int lanes, const uint8_t *bytes, int fault, int64_t now_fs)
{
    if (vcat::Model *model = get(h))
        model->client_column(client, kind, lanes, bytes, fault, now_fs);
}

void vm_lane_slot(int h, int lane, unsigned symbol, int64_t data_symbols, int64_t now_fs)
{
    if (vcat::Model *model = get(h))
        model->lane_slot(lane, symbol, data_symbols, now_fs);
}

int vm_done(int h, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return !model || now_fs >= model->scenario.end_fs;
}

int vm_report(int h)
{
    vcat::Model *model = get(h);
    if (!model) {
        printf("0 passed, 1 failed\n");
        return 1;
    }
    return model->final_report();
}

int vm_failures(int h)
{
    vcat::Model *model = get(h);
    if (!model)
        return 1;
    model->finish_checks();
    return model->report.failed();
}

int64_t vm_end_fs(int h)
{
    vcat::Model *model = get(h);
    return model ? model->scenario.end_fs : 0;
}

void vm_close(int h)
{
    if (get(h))
        models[size_t(h)].reset();
}

int vm_hold_domains(int h, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return model ? model->hold_domains(now_fs) : 0;
}

int vm_sdram_stall(int h, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return model ? model->sdram_stalled(now_fs) : 0;
}

int64_t vm_upset(int h, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return model ? model->take_upset(now_fs) : -1;
}

int vm_request_gate(int h)
{
    vcat::Model *model = get(h);
    return model ? model->last_gate : -1;
}

void vm_measure(int h, int kind, int index, int64_t value, int64_t now_fs)
{
    if (vcat::Model *model = get(h))
        model->measure(kind, index, value, now_fs);
}

int vm_trace_preset(int h, int64_t now_fs)
{
    vcat::Model *model = get(h);
    return model ? model->take_preset(now_fs) : 0;
}

void vm_live_frame(int h, int group, int cn, int64_t now_fs)
{
    if (vcat::Model *model = get(h))
        model->live_frame(group, cn, now_fs);
}

void vm_reset_edge(int h, int domain, int level, int64_t now_fs)
{
    if (vcat::Model *model = get(h))
        model->reset_edge(domain, level, now_fs);
}

}
